#!/usr/bin/env python3
# ============================================================================
# remove_ports.py
# Copy of a netlist without the named output ports
# ============================================================================
"""Turns the named outputs of the top module into plain wires.

Usage: remove_ports.py TOP IN.v OUT.v PORT [PORT ...]
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+%s\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {top} not found in {source}")
    names = [name.strip() for name in header.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports: {', '.join(sorted(missing))} not among the ports of {top}")

    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port}")

    head = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):body_start]
    open(target, "w").write(head + body + text[body_end:])


if __name__ == "__main__":
    main()
