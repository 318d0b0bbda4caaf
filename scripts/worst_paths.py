#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py
# Worst setup and hold path per mode and corner
# ==============================================================================
"""Read the setup and hold reports of a sign-off run and print, for each
mode and corner, the path with the least slack: start, end, group and slack."""

import argparse
import os
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (\S+).*?^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)",
                  re.S | re.M)


def worst(report):
    with open(report) as handle:
        text = handle.read()
    paths = [(float(slack), start, end, group) for start, end, group, slack, _ in PATH.findall(text)]
    if not paths:
        raise ValueError("no path with a slack line in %s" % report)
    starts = len(re.findall(r"^Startpoint:", text, re.M))
    if starts != len(paths):
        raise ValueError("%s has %d start points but %d complete paths" % (report, starts, len(paths)))
    return min(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder, holding timing/MODE/CORNER/")
    args = parser.parse_args()

    timing = os.path.join(args.run, "timing")
    if not os.path.isdir(timing):
        print("worst_paths: no timing folder in %s" % args.run, file=sys.stderr)
        return 1
    rows = []
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            for check in ("setup", "hold"):
                report = os.path.join(timing, mode, corner, check + ".rpt")
                try:
                    slack, start, end, group = worst(report)
                except (OSError, ValueError) as error:
                    print("worst_paths: %s" % error, file=sys.stderr)
                    return 1
                rows.append((mode, corner.split("_")[0], check, slack, group, start, end))
    for row in rows:
        print("%-5s %-4s %-5s %+8.3f  %-12s %s -> %s" % row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
