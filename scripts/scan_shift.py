#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan shift simulation of every chain in a netlist
# ==============================================================================

import argparse
import re
import subprocess
import sys
import time

TIMEOUT_S = 1800


# ------------------------------------------------------------------ chains
def read_chains(path):
    """Chains of the stitch file as {index: (scan_in, scan_out, length, flops)}."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("chain "):
                fields = text.split()
                if len(fields) != 6 or not fields[1].isdigit() or not fields[5].isdigit():
                    sys.exit(f"scan shift: {path}:{number}: cannot read '{text}'")
                index = int(fields[1])
                if index in chains:
                    sys.exit(f"scan shift: {path}:{number}: chain {index} given twice")
                current = [fields[3], fields[4], int(fields[5]), []]
                chains[index] = current
                continue
            if current is None:
                sys.exit(f"scan shift: {path}:{number}: flop before any chain")
            current[3].append(text.replace("\\[", "[").replace("\\]", "]"))
    if not chains:
        sys.exit(f"scan shift: no chain in {path}")
    for index, (_, _, length, flops) in sorted(chains.items()):
        if length != len(flops) or length == 0:
            sys.exit(f"scan shift: chain {index} is given {length} flops but lists {len(flops)}")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan shift: chains are not numbered 0 to {len(chains) - 1}")
    return chains


# ------------------------------------------------------------------ netlist
def read_instances(path):
    """Instance names of a flat netlist, without the escape character."""
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    names = set()
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                names.add(match.group(2).lstrip("\\"))
    return names


def check_netlist(path, chains):
    names = read_instances(path)
    missing = [(index, flop) for index, chain in sorted(chains.items())
               for flop in chain[3] if flop not in names]
    for index, flop in missing[:10]:
        print(f"scan shift: chain {index} flop {flop} is not in {path}")
    if missing:
        sys.exit(f"scan shift: {len(missing)} chain flops are not in the netlist")


# ------------------------------------------------------------------ verdict
def verdict(log_text, chains):
    failed = []
    for index, chain in sorted(chains.items()):
        flushed = re.search(rf"^scan chain {index}: flushed, (\d+) flops", log_text, re.M)
        if not flushed or int(flushed.group(1)) != chain[2]:
            failed.append(index)
    summary = re.search(rf"^scan shift: all {len(chains)} chains flushed in (\d+) shifts", log_text, re.M)
    return failed, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("simulate", nargs=argparse.REMAINDER,
                        help="simulator command line, after --, to which the netlist and lengths are added")
    args = parser.parse_args()
    command = args.simulate[1:] if args.simulate[:1] == ["--"] else args.simulate
    if not command:
        sys.exit("scan shift: no simulator command given")

    chains = read_chains(args.chains)
    check_netlist(args.netlist, chains)
    lengths = [f"+chain{index}={chain[2]}" for index, chain in sorted(chains.items())]

    # ---------------------------------------------------------------- run
    start = time.monotonic()
    try:
        run = subprocess.run(command + [args.netlist] + lengths, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
        output, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        status = f"timeout after {TIMEOUT_S} s"
    except OSError as error:
        sys.exit(f"scan shift: simulator did not start: {error}")
    seconds = time.monotonic() - start
    with open(args.log, "w") as handle:
        handle.write(output)

    for line in output.splitlines():
        if line.startswith("scan ") or "error" in line.lower():
            print(line)
    failed, summary = verdict(output, chains)
    if status != 0 or failed or not summary:
        print(f"scan shift: FAILED on {args.netlist} (exit {status}, chains {failed or 'none'} not flushed,"
              f" {seconds:.1f} s), see {args.log}")
        return 1
    print(f"scan shift: passed, {len(chains)} chains of {sum(c[2] for c in chains.values())} flops"
          f" in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
