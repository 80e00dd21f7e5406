#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from eco_changes import ReportError, read_def, read_fillers, read_text

LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\w+)")


def wire_layers(wires):
    """Layers of a net's wires, vias counted on their lower layer's name."""
    return set(LAYER.findall(wires))


def read_endpoints(path):
    lines = read_text(path, "endpoint slack table").splitlines()
    header = ["stage", "endpoint", "setup_ss_ps", "hold_ss_ps", "hold_ff_ps"]
    if not lines or lines[0].split("\t") != header:
        raise ReportError(f"{path} has no endpoint table header")
    table = defaultdict(dict)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("before", "after"):
            raise ReportError(f"{path}: cannot read the line '{line}'")
        values = []
        for field in fields[2:]:
            if field == "none":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise ReportError(f"{path}: cannot read the line '{line}'")
        table[fields[1]][fields[0]] = values
    if not table:
        raise ReportError(f"{path} lists no endpoint")
    for endpoint, stages in table.items():
        if "after" not in stages:
            raise ReportError(f"{path} has no slack after the ECO for {endpoint}")
    return table


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def main():
    parser = argparse.ArgumentParser(description="Writes the change record of a functional ECO on spare cells from the start and final DEF.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--destroyed", required=True, help="nets that the ECO routed again")
    parser.add_argument("--spares", required=True, help="spare cells that the ECO used, with their masters")
    parser.add_argument("--endpoints", required=True, help="endpoint slack before and after")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        fillers = read_fillers(args.lef)
        start_cells, start_nets, start_pins, start_special = read_def(args.start)
        final_cells, final_nets, final_pins, final_special = read_def(args.final)
        destroyed = set(read_text(args.destroyed, "net list").split())
        spares = [line.split("\t") for line in read_text(args.spares, "spare list").splitlines() if line]
        endpoints = read_endpoints(args.endpoints)
    except ReportError as error:
        print(f"SPARE ECO RECORD FAIL: {error}")
        return 1

    # Cells
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    changed = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])
    by_type = Counter()
    for name, master in spares:
        kind = re.match(r"([A-Z]+\d*)", master).group(1)
        by_type["scan flop" if kind.startswith("SDF") else kind] += 1

    # Nets and layers
    connected = sorted(name for name in set(start_nets) | set(final_nets)
                       if start_nets.get(name, {}).get("pins") != final_nets.get(name, {}).get("pins"))
    rewired = sorted(name for name in set(start_nets) & set(final_nets)
                     if start_nets[name]["wires"] != final_nets[name]["wires"] and name not in destroyed)
    layers = Counter()
    for name in set(destroyed) | set(rewired):
        for layer in wire_layers(start_nets.get(name, {}).get("wires", "")) | wire_layers(final_nets.get(name, {}).get("wires", "")):
            layers[layer] += 1
    special_changed = sorted(name for name in set(start_special) | set(final_special)
                             if start_special.get(name) != final_special.get(name))
    pins_changed = sorted(name for name in set(start_pins) | set(final_pins) if start_pins.get(name) != final_pins.get(name))

    # Slack
    rows = []
    for endpoint, stages in sorted(endpoints.items()):
        before = stages.get("before", [None, None, None])
        rows.append((endpoint, before, stages["after"]))
    summary = []
    for index, label in enumerate(["setup at SS", "hold at SS", "hold at FF"]):
        summary.append((label, worst(row[1][index] for row in rows), worst(row[2][index] for row in rows)))

    def show(value):
        return "none" if value is None else f"{value:.2f}"

    with open(args.out, "w") as handle:
        handle.write("Functional ECO on spare cells\n")
        handle.write(f"cells added {len(added)}, removed {len(removed)}, moved or resized {len(changed)}\n")
        handle.write(f"spare cells used {len(spares)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())) + "\n")
        handle.write(f"nets with changed pins {len(connected)}, routed again {len(destroyed)}, "
                     f"other nets whose wires the router moved {len(rewired)}\n")
        handle.write("layers touched (nets): " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) + "\n")
        handle.write(f"special nets changed {len(special_changed)}, pins changed {len(pins_changed)}\n")
        for label, before, after in summary:
            handle.write(f"worst {label} over {len(rows)} endpoints of the change: before {show(before)} ps, after {show(after)} ps\n")
        handle.write("\n")
        handle.write("SPARE CELLS\n")
        for name, master in spares:
            handle.write(f"{name}\t{master}\n")
        handle.write("\nENDPOINTS (setup SS, hold SS, hold FF in ps, before -> after)\n")
        for endpoint, before, after in rows:
            handle.write(f"{endpoint}\t" + "\t".join(f"{show(b)} -> {show(a)}" for b, a in zip(before, after)) + "\n")
        handle.write("\nNETS ROUTED AGAIN\n")
        for name in sorted(destroyed):
            handle.write(name + "\n")
        if rewired:
            handle.write("\nOTHER NETS WITH MOVED WIRES\n")
            for name in rewired:
                handle.write(name + "\n")

    problems = []
    if added or removed or changed:
        problems.append(f"cells added {len(added)}, removed {len(removed)}, changed {len(changed)}")
    if special_changed:
        problems.append(f"special nets changed: {special_changed[:5]}")
    if pins_changed:
        problems.append(f"pins changed: {pins_changed[:5]}")
    high = sorted(layer for layer in layers if layer in ("M8", "M9"))
    if high:
        problems.append(f"wires on {high}")
    if problems:
        print("SPARE ECO RECORD FAIL: " + "; ".join(problems))
        return 1
    print(f"SPARE ECO RECORD PASS: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
