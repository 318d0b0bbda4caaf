#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Scan chain order by clock domain and place
# ==============================================================================

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import read_settings  # noqa: E402


# ------------------------------------------------------------------ flop table
def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, x, y, clock, master = line.split()
            flops.append({"name": name, "x": float(x), "y": float(y), "clock": clock, "master": master})
    return flops


def is_sync_first_stage(name, patterns):
    return any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)


# ------------------------------------------------------------------ ordering
def serpentine(flops, bin_size):
    """Rows of bin_size from the bottom, left to right and back."""
    def key(flop):
        row = int(flop["y"] // bin_size)
        return (row, flop["x"] if row % 2 == 0 else -flop["x"])
    return sorted(flops, key=key)


def split(flops, count):
    """Consecutive pieces whose lengths differ by one at most."""
    size, extra = divmod(len(flops), count)
    pieces, start = [], 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        pieces.append(flops[start:end])
        start = end
    return pieces


def finish(chain, patterns):
    """Ends the chain nearer the right edge, and never on a synchronizer's first stage."""
    if chain and chain[0]["x"] > chain[-1]["x"]:
        chain.reverse()
    if chain and is_sync_first_stage(chain[-1]["name"], patterns):
        for index in range(len(chain) - 2, -1, -1):
            if not is_sync_first_stage(chain[index]["name"], patterns):
                chain.append(chain.pop(index))
                break
        else:
            sys.exit("scan: a chain holds only synchronizer first stages")
    return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    settings = read_settings()
    patterns = settings["scan_sync_first_stage"]
    bin_size = float(settings["scan_bin_size"])
    domains = [(settings["scan_lane_clock"], int(settings["scan_lane_chains"])),
               (settings["scan_link_clock"], int(settings["scan_link_chains"]))]

    flops = read_flops(args.flops)
    known = {clock for clock, _ in domains}
    stray = [flop for flop in flops if flop["clock"] not in known]
    if stray:
        for flop in stray[:10]:
            print("scan: %s is clocked by %s" % (flop["name"], flop["clock"]))
        sys.exit("scan: %d flops are on no chain's clock" % len(stray))

    chains = []
    for clock, count in domains:
        members = serpentine([flop for flop in flops if flop["clock"] == clock], bin_size)
        for piece in split(members, count):
            chains.append((clock, finish(piece, patterns)))

    with open(args.chains, "w") as handle:
        handle.write("# chain index clock scan_in scan_out length, then its flops from scan_in on\n")
        for index, (clock, chain) in enumerate(chains):
            handle.write("chain %d %s scan_in[%d] scan_out[%d] %d\n" % (index, clock, index, index, len(chain)))
            for flop in chain:
                handle.write("  %s\n" % flop["name"])
            print("scan: chain %d %-8s %5d flops, ends on %s" % (index, clock, len(chain), chain[-1]["name"]))


if __name__ == "__main__":
    main()
