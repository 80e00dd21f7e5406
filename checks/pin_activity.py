#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
SAIF_NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
SAIF_ESCAPE = re.compile(r"([^A-Za-z0-9_])")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-F]+$")


def fail(message):
    print(f"IDLE POWER FAIL: {message}")
    sys.exit(1)


def saif_name(name):
    return SAIF_ESCAPE.sub(r"\\\1", name)


# NET ACTIVITY
# The simulator writes one record a net, grouped by instance. Only the nets
# directly under the design instance are taken.
def read_saif(path, scope):
    text = Path(path).read_text()
    duration = re.search(r"^\(DURATION (\d+)\)", text, re.M)
    if not duration:
        fail(f"{path} has no DURATION")
    if not re.search(r"^\(TIMESCALE 1 ps\)", text, re.M):
        fail(f"{path} is not in ps")
    nets = {}
    stack = []
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1].replace("\\", ""))
            continue
        if line == "(NET":
            stack.append(None)
            continue
        if line == ")":
            if stack:
                stack.pop()
            continue
        match = SAIF_NET.match(line)
        if match and [name for name in stack if name is not None] == scope:
            nets[match.group(1).replace("\\", "")] = match.group(2)
    return int(duration.group(1)), nets


# A macro's bus pin takes a concatenation, most significant bit first.
def connections(body):
    for pin, net in CONNECTION.findall(body):
        if not net:
            continue
        if net.startswith("{"):
            bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                yield f"{pin}[{len(bits) - 1 - index}]", bit
        else:
            yield pin, net.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="net activity of the simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="design instance, as tb/dut")
    parser.add_argument("--duration-ps", type=int, required=True, help="expected window length")
    parser.add_argument("--out", required=True, help="pin activity for the power analysis")
    args = parser.parse_args()

    for path in (args.saif, args.netlist):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    scope = args.scope.split("/")
    duration, nets = read_saif(args.saif, scope)
    if not nets:
        fail(f"{args.saif} has no nets under {args.scope}")
    if abs(duration - args.duration_ps) > 5000:
        fail(f"{args.saif} covers {duration} ps, the window is {args.duration_ps} ps")

    # CELL PINS
    # Power is looked up on pins, so every pin of a cell takes the record of
    # its net. The nets stay listed as well, for the design's own ports.
    records = []
    pins = 0
    missing = set()
    for match in INSTANCE.finditer(Path(args.netlist).read_text()):
        cell, name, body = match.groups()
        if cell == "module":
            continue
        name = name.lstrip("\\")
        entries = []
        for pin, net in connections(body):
            if CONSTANT.match(net):
                continue
            pins += 1
            if net in nets:
                entries.append(f"({saif_name(pin)} {nets[net]})")
            else:
                missing.add(net)
        if entries:
            records.append(f"(INSTANCE {saif_name(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)")
    if pins == 0:
        fail(f"no cell pins found in {args.netlist}")
    if missing:
        fail(f"{len(missing)} nets have no activity, e.g. {sorted(missing)[:3]}")

    header = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
              "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    scope_lines = [f"(INSTANCE {saif_name(name)}" for name in scope]
    net_lines = ["(NET"] + [f"({saif_name(net)} {record})" for net, record in sorted(nets.items())] + [")"]
    tail = ")" * len(scope) + "\n)"
    Path(args.out).write_text("\n".join(header + scope_lines + net_lines + records) + "\n" + tail + "\n")
    print(f"{pins} pins of {len(records)} cells annotated from {len(nets)} nets over {duration} ps")


if __name__ == "__main__":
    main()
