#!/usr/bin/env python3
# ==============================================================================
# patched_slack.py
# Sign-off slack of the endpoints that an ECO patch changed
# ==============================================================================
"""endpoints: list the endpoints that the cone comparison of an ECO marks as
changed, new registers' pins included, one pin name a line.

signoff: read the per-endpoint slack that a sign-off run wrote for each
corner of a mode and print the worst setup and hold slack over those
endpoints. An endpoint that a corner does not time, a corner without its
facts, or a negative slack fails."""

import argparse
import glob
import os
import sys


def changed_endpoints(cones):
    pins = []
    with open(cones) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "changed" and "/" in fields[1]:
                pins.append(fields[1].replace("\\", ""))
    return sorted(set(pins))


def read_slacks(facts):
    slacks = {"max": {}, "min": {}}
    with open(facts) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in slacks:
                raise ValueError("%s: unread slack line: %s" % (facts, line.strip()))
            side, kind, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if end not in slacks[side] or value < slacks[side][end][0]:
                slacks[side][end] = (value, kind, start)
    return slacks


def signoff(args):
    with open(args.endpoints) as handle:
        endpoints = [line.strip() for line in handle if line.strip()]
    if not endpoints:
        print("patched_slack: %s lists no endpoint" % args.endpoints, file=sys.stderr)
        return 1
    corners = sorted(glob.glob(os.path.join(args.run, "timing", args.mode, "*", "sta.tsv")))
    if not corners:
        print("patched_slack: no timing facts of mode %s in %s" % (args.mode, args.run), file=sys.stderr)
        return 1

    failed = False
    print("%-18s %-5s %9s  %s" % ("corner", "side", "slack", "endpoint <- start (check)"))
    for facts in corners:
        corner = os.path.basename(os.path.dirname(facts))
        slacks = read_slacks(facts)
        for side in ("max", "min"):
            missing = [pin for pin in endpoints if pin not in slacks[side]]
            if missing:
                print("patched_slack: %s %s times %d of the %d endpoints, not %s" %
                      (corner, side, len(endpoints) - len(missing), len(endpoints), ", ".join(missing[:5])),
                      file=sys.stderr)
                failed = True
                continue
            value, end = min((slacks[side][pin][0], pin) for pin in endpoints)
            _, kind, start = slacks[side][end]
            print("%-18s %-5s %+9.3f  %s <- %s (%s)" % (corner, "setup" if side == "max" else "hold", value, end,
                                                        start, kind))
            if value < 0:
                failed = True
    print("%d patched endpoints, %d corners: %s" % (len(endpoints), len(corners), "FAILED" if failed else "met"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("endpoints")
    listing.add_argument("--cones", required=True, help="cone report of the ECO patch")
    listing.add_argument("--out", required=True)
    reading = commands.add_parser("signoff")
    reading.add_argument("--endpoints", required=True)
    reading.add_argument("--run", required=True, help="sign-off output folder of the level")
    reading.add_argument("--mode", default="func")
    args = parser.parse_args()

    if args.command == "endpoints":
        pins = changed_endpoints(args.cones)
        if not pins:
            print("patched_slack: %s marks no endpoint as changed" % args.cones, file=sys.stderr)
            return 1
        with open(args.out, "w") as handle:
            handle.write("".join(pin + "\n" for pin in pins))
        print("patched_slack: %d changed endpoints" % len(pins))
        return 0
    return signoff(args)


if __name__ == "__main__":
    sys.exit(main())
