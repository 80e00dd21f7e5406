#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["chain", "position", "clock", "instance"]
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(", re.M)


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain order written at stitching")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--core-chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="plusargs for the testbench")
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # CHAIN ORDER
    rows = [line.split("\t") for line in Path(args.chains).read_text().splitlines() if line.strip()]
    if not rows or rows[0] != HEADER:
        fail(f"{args.chains} does not start with the header {' '.join(HEADER)}")
    positions = defaultdict(list)
    clocks = defaultdict(set)
    listed = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
            fail(f"{args.chains} line {number} cannot be read")
        chain, position, clock, instance = int(row[0]), int(row[1]), row[2], row[3]
        name = instance.replace("\\", "")
        if name in listed:
            fail(f"{name} stands in chains {listed[name]} and {chain}")
        listed[name] = chain
        positions[chain].append(position)
        clocks[chain].add(clock)

    chain_count = args.core_chains + 1
    if sorted(positions) != list(range(chain_count)):
        fail(f"chains {sorted(positions)} listed, expected 0 to {chain_count - 1}")
    for chain in range(chain_count):
        wanted = "clk" if chain < args.core_chains else "hclk"
        if clocks[chain] != {wanted}:
            fail(f"chain {chain} is clocked by {sorted(clocks[chain])}, expected {wanted}")
        if sorted(positions[chain]) != list(range(len(positions[chain]))):
            fail(f"chain {chain} has gaps or repeats in its positions")

    # SCAN FLOPS OF THE NETLIST
    flops = {name.lstrip("\\") for name in SCAN_FLOP.findall(Path(args.netlist).read_text())}
    unlisted = sorted(flops - set(listed))
    absent = sorted(set(listed) - flops)
    if unlisted or absent:
        print(f"{len(unlisted)} scan flops of the netlist in no chain, e.g. {unlisted[:3]}")
        print(f"{len(absent)} chain entries with no scan flop in the netlist, e.g. {absent[:3]}")
        fail("the chain order and the netlist disagree")

    lines = [f"+chain_length_{chain}={len(positions[chain])}" for chain in range(chain_count)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(flops)} scan flops in {chain_count} chains: "
          + " ".join(str(len(positions[chain])) for chain in range(chain_count)))


if __name__ == "__main__":
    main()
