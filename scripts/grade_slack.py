#!/usr/bin/env python3
# ============================================================================
# grade_slack.py
# Setup and hold of a final database at each speed grade
# ============================================================================
"""Reads the timing reports that flow/grade_timing.tcl writes, one a grade,
each given as PERIOD=FILE. Each must hold the worst setup and hold of lane_clk
and link_clk at the slow and fast corners, and the lane period that it was
timed at. The check fails on any negative slack, on a missing or unreadable
line and on a period other than the grade's."""

import argparse
import re
import sys

LINE = re.compile(r"^(slow|fast) +(setup|hold) +(lane_clk|link_clk) +slack +(-?\d+\.\d+) ns +(\S+)$")
PERIOD = re.compile(r"^period lane_clk (\d+\.\d+) ns$")
EXPECTED = {(corner, kind, clock) for corner in ("slow", "fast") for kind in ("setup", "hold")
            for clock in ("lane_clk", "link_clk")}


def read_report(path):
    """Returns ({(corner, kind, clock): (slack, endpoint)}, period, problems)."""
    found, period, problems = {}, None, []
    try:
        handle = open(path)
    except OSError as error:
        return found, period, ["cannot read %s: %s" % (path, error.strerror)]
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = LINE.match(line)
            if match:
                key = match.group(1, 2, 3)
                if key in found:
                    problems.append("%s:%d: a second line for %s" % (path, number, " ".join(key)))
                found[key] = (float(match.group(4)), match.group(5))
                continue
            match = PERIOD.match(line)
            if match and period is None:
                period = float(match.group(1))
                continue
            problems.append("%s:%d: unread line: %s" % (path, number, line))
    for key in sorted(EXPECTED - set(found)):
        problems.append("%s: no slack for %s" % (path, " ".join(key)))
    if period is None:
        problems.append("%s: no lane period" % path)
    return found, period, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="PERIOD=FILE")
    args = parser.parse_args(argv)
    failed = False
    for item in args.reports:
        grade, sep, path = item.partition("=")
        try:
            expected = float(grade)
        except ValueError:
            expected = None
        if not sep or expected is None:
            print("grade slack: %s is not PERIOD=FILE" % item)
            failed = True
            continue
        found, period, problems = read_report(path)
        if period is not None and abs(period - expected) > 0.0005:
            problems.append("%s: timed at %.4f ns, not the grade's %.4f ns" % (path, period, expected))
        for key in sorted(found):
            slack, endpoint = found[key]
            verdict = "ok" if slack >= 0 else "MISSED"
            print("%8.4f ns  %-4s %-5s %-8s %7.3f ns  %-6s %s" % (expected, key[0], key[1], key[2], slack,
                                                                 verdict, endpoint))
            if slack < 0:
                failed = True
        for problem in problems:
            print("grade slack: " + problem)
            failed = True
    print("grade slack: %s" % ("FAILED" if failed else "met at every grade and corner"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
