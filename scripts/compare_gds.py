#!/usr/bin/env python3
# ============================================================================
# compare_gds.py
# Two GDS files compared record by record, dates aside
# ============================================================================
"""Usage: compare_gds.py [--rename NEW OLD]... OLD NEW

Exit 0 when the files hold the same records with the same contents, apart
from the creation and access dates in BGNLIB and BGNSTR, which the GDS writer
sets from the clock. Exit 1 when they differ, 2 when a file cannot be read.

With --rename, each property value of NEW (the instance names that the DEF
reader keeps) has the text NEW replaced by OLD before it is compared, and the
records that are equal only so are counted apart.
"""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
PROPVALUE = 0x2C
DATED = (BGNLIB, BGNSTR)


class GdsError(Exception):
    pass


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise GdsError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise GdsError(f"{path}: record of length {length} at byte {offset} runs past the end")
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise GdsError(f"{path}: no ENDLIB record")


def renamed(body, renames):
    text = body[4:].rstrip(b"\0")
    for new, old in renames:
        text = text.replace(new, old)
    return text


def main(argv):
    renames = []
    arguments = argv[1:]
    while arguments[:1] == ["--rename"]:
        if len(arguments) < 3:
            print(__doc__.strip(), file=sys.stderr)
            return 2
        renames.append((arguments[1].encode(), arguments[2].encode()))
        arguments = arguments[3:]
    if len(arguments) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    old_path, new_path = arguments
    try:
        old = list(records(old_path))
        new = list(records(new_path))
    except (OSError, GdsError) as error:
        print(f"compare_gds: ERROR {error}")
        return 2

    # dates are the 24 bytes after each dated record's header
    dated = 0
    differing = []
    renamed_equal = 0
    for index, (first, second) in enumerate(zip(old, new)):
        _, kind_old, body_old = first
        offset, kind_new, body_new = second
        if renames and kind_old == kind_new == PROPVALUE and body_old != body_new:
            if renamed(body_old, []) == renamed(body_new, renames):
                renamed_equal += 1
            else:
                differing.append((index, offset))
            continue
        if kind_old != kind_new or len(body_old) != len(body_new):
            differing.append((index, offset))
            continue
        if kind_old in DATED and len(body_old) == 28:
            dated += 1
            if body_old[:4] != body_new[:4]:
                differing.append((index, offset))
            continue
        if body_old != body_new:
            differing.append((index, offset))

    print(f"compare_gds: {len(old)} and {len(new)} records, {dated} dated records compared without their dates")
    if renames:
        print(f"compare_gds: {renamed_equal} property records equal only after renaming")
    if len(old) != len(new):
        print(f"compare_gds: DIFFERENT record counts")
        return 1
    if differing:
        index, offset = differing[0]
        print(f"compare_gds: DIFFERENT in {len(differing)} records, first is record {index} at byte {offset} of {new_path}")
        return 1
    print("compare_gds: EQUAL apart from dates" + (" and renamed instances" if renamed_equal else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
