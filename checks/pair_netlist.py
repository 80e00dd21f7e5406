#!/usr/bin/env python3
import argparse
import re
import sys


def read_ports(path, module):
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"FAIL: module {module} not found in {path}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    order = [name.strip() for name in header.group(1).split(",")]

    # Only declarations in the body are read, as netlists of the layout flow write them.
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            declared[name.strip()] = (direction, width)
    missing = [name for name in order if name not in declared]
    if missing:
        sys.exit(f"FAIL: no direction for ports {missing} of {module}")
    return {name: declared[name] for name in order}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    if args.clock not in ports:
        sys.exit(f"FAIL: clock port {args.clock} not found")

    # SEAM PARTNERS
    outgoing = [name for name in ports if name.startswith("cout_")]
    if not outgoing:
        sys.exit("FAIL: the macro has no cout_* ports")
    seam = {}
    for name in outgoing:
        partner = "cin_" + name[len("cout_"):]
        if partner not in ports:
            sys.exit(f"FAIL: {name} has no partner {partner}")
        if ports[partner] != ("input", ports[name][1]) or ports[name][0] != "output":
            sys.exit(f"FAIL: {name} and {partner} differ in direction or width")
        seam[name] = partner
    incoming = set(seam.values())
    if len(incoming) != len([name for name in ports if name.startswith("cin_")]):
        sys.exit("FAIL: a cin_* port has no cout_* partner")

    def vector(width):
        return f"[{width - 1}:0] " if width else ""

    # TOP PORTS AND WIRES
    # Each copy's clock gets a port of its own (west_clk, east_clk), so that
    # the timing can offset the east copy's clock arrival against the west's.
    top_ports = []
    for side in ("west", "east"):
        for name, (direction, width) in ports.items():
            if (side == "west" and name in seam) or (side == "east" and name in incoming):
                continue
            top_ports.append((f"{side}_{name}", direction, width))

    lines = [f"module {args.top} ({', '.join(name for name, _, _ in top_ports)});"]
    for name, direction, width in top_ports:
        lines.append(f"  {direction} {vector(width)}{name};")
    for name in seam:
        lines.append(f"  wire {vector(ports[name][1])}seam_{name[len('cout_'):]};")

    # COPIES
    for side in ("west", "east"):
        connections = []
        for name in ports:
            if side == "west" and name in seam:
                net = "seam_" + name[len("cout_"):]
            elif side == "east" and name in incoming:
                net = "seam_" + name[len("cin_"):]
            else:
                net = f"{side}_{name}"
            connections.append(f"    .{name}({net})")
        lines.append(f"  {args.module} u_{side} (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    bits = sum(max(ports[name][1], 1) for name in seam)
    print(f"{args.output}: {args.top} with u_west and u_east, {len(seam)} seam ports, {bits} seam bits, "
          f"clock ports west_{args.clock} and east_{args.clock}")


if __name__ == "__main__":
    main()
