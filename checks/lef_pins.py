#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_UM = 0.001


def read_macro(path, name):
    text = re.sub(r"#.*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
    macro = None
    pins = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            macro = tokens[position + 1] if tokens[position + 1] == name else None
            size = origin = None
            position += 2
            continue
        if macro is None:
            position += 1
            continue
        if token == "SIZE":
            size = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif token == "ORIGIN":
            origin = (float(tokens[position + 1]), float(tokens[position + 2]))
            position += 3
        elif token == "PIN":
            pin = tokens[position + 1]
            end = position + 2
            while not (tokens[end] == "END" and tokens[end + 1] == pin):
                end += 1
            pins[pin] = read_shapes(tokens[position + 2:end])
            position = end + 2
        elif token == "END" and tokens[position + 1] == name:
            return size, origin or (0.0, 0.0), pins
        else:
            position += 1
    sys.exit(f"FAIL: macro {name} not found in {path}")


def read_shapes(tokens):
    shapes = []
    layer = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "LAYER":
            layer = tokens[position + 1]
            position += 2
        elif token in ("RECT", "POLYGON"):
            end = tokens.index(";", position)
            values = [float(value) for value in tokens[position + 1:end] if value != "MASK"]
            if tokens[position + 1] == "MASK":
                values = values[1:]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            position = end + 1
        else:
            position += 1
    return shapes


def near(first, second):
    return abs(first - second) <= TOLERANCE_UM


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="scu")
    args = parser.parse_args()

    try:
        size, origin, pins = read_macro(args.lef, args.macro)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL: cannot read {args.lef}: {error}")
    if size is None:
        sys.exit(f"FAIL: {args.macro} has no SIZE")
    west_edge, east_edge = 0.0, size[0]
    print(f"{args.macro}: {size[0]} x {size[1]} um, origin {origin[0]} {origin[1]}")

    def edge_shape(pin, edge, side):
        moved = [(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                 for layer, x0, y0, x1, y1 in pins[pin]]
        touching = [shape for shape in moved if near(shape[1 if side == "west" else 3], edge)]
        return touching[0] if len(touching) == 1 else None, len(touching)

    # PARTNERS
    failures = []
    east_pins = sorted(pin for pin in pins if pin.startswith("cout_"))
    west_pins = sorted(pin for pin in pins if pin.startswith("cin_"))
    if not east_pins or not west_pins:
        failures.append(f"{len(west_pins)} cin_* and {len(east_pins)} cout_* pins")
    for pin in west_pins:
        if "cout_" + pin[len("cin_"):] not in pins:
            failures.append(f"{pin} has no partner {'cout_' + pin[len('cin_'):]}")

    checked = 0
    for east in east_pins:
        west = "cin_" + east[len("cout_"):]
        if west not in pins:
            failures.append(f"{east} has no partner {west}")
            continue
        east_shape, east_count = edge_shape(east, east_edge, "east")
        west_shape, west_count = edge_shape(west, west_edge, "west")
        if east_shape is None:
            failures.append(f"{east}: {east_count} shapes touch the east edge at x = {east_edge}")
        if west_shape is None:
            failures.append(f"{west}: {west_count} shapes touch the west edge at x = {west_edge}")
        if east_shape is None or west_shape is None:
            continue
        checked += 1
        if east_shape[0] != west_shape[0]:
            failures.append(f"{east} on {east_shape[0]}, {west} on {west_shape[0]}")
        if not (near(east_shape[2], west_shape[2]) and near(east_shape[4], west_shape[4])):
            failures.append(f"{east} at y {east_shape[2]:.3f} to {east_shape[4]:.3f}, "
                            f"{west} at y {west_shape[2]:.3f} to {west_shape[4]:.3f}")
        if not near(east_shape[4] - east_shape[2], west_shape[4] - west_shape[2]):
            failures.append(f"{east} is {east_shape[4] - east_shape[2]:.3f} um wide, "
                            f"{west} {west_shape[4] - west_shape[2]:.3f} um")

    if failures:
        for line in failures[:30]:
            print("  " + line)
        if len(failures) > 30:
            print(f"  and {len(failures) - 30} more")
        print(f"FAIL: east and west pins, {len(failures)} findings in {args.lef}")
        sys.exit(1)
    print(f"PASS: east and west pins, {checked} pairs match in layer, offset and width within "
          f"{TOLERANCE_UM * 1000:g} nm and touch their edges")


if __name__ == "__main__":
    main()
