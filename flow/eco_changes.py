#!/usr/bin/env python3
import argparse
import re
import sys

ROUTING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CHECKS = [("setup", "slow"), ("hold", "slow"), ("hold", "fast")]
FINAL_FIGURES = ["worst slack max", "tns max", "worst slack min", "tns min"]


class ReportError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read the {what} {path}: {error}")


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        raise ReportError(f"{path} has no {name} section")
    head, body = text[start + 1:end].split("\n", 1)
    statements = [" ".join(item.split()) for item in body.split(";")]
    statements = [item[2:] for item in statements if item.startswith("- ")]
    if len(statements) != int(head.split()[1]):
        raise ReportError(f"{path}: {name} counts {head.split()[1]} but holds {len(statements)}")
    return statements


def read_def(path):
    text = read_text(path, "DEF")
    cells = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        place = PLACEMENT.search(statement)
        if not place:
            raise ReportError(f"{path}: component {words[0]} is not placed")
        cells[words[0]] = (words[1], int(place.group(2)), int(place.group(3)), place.group(4))
    nets = {}
    for statement in section(text, "NETS", path):
        name = statement.split()[0]
        routing = ROUTING.search(statement)
        head = statement[:routing.start()] if routing else statement
        nets[name] = {
            "pins": frozenset(CONNECTION.findall(head)),
            "clock": "+ USE CLOCK" in head,
            "wires": statement[routing.start():] if routing else "",
        }
    pins = dict((item.split()[0], item) for item in section(text, "PINS", path))
    special = dict((item.split()[0], item) for item in section(text, "SPECIALNETS", path))
    if not cells or not nets:
        raise ReportError(f"{path} holds no cells or no nets")
    return cells, nets, pins, special


def read_fillers(paths):
    fillers = set()
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M):
            if re.search(r"^\s*CLASS CORE SPACER\s*;", body, re.M):
                fillers.add(name)
    if not fillers:
        raise ReportError("the LEFs name no filler (CLASS CORE SPACER)")
    return fillers


def read_slack(path):
    lines = read_text(path, "slack table").splitlines()
    if not lines or lines[0].split("\t") != ["stage", "check", "corner", "worst_ps", "total_ps"]:
        raise ReportError(f"{path} has no slack table header")
    slack = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise ReportError(f"{path}: cannot read the line '{line}'")
        try:
            slack[tuple(fields[:3])] = (float(fields[3]), float(fields[4]))
        except ValueError:
            raise ReportError(f"{path}: cannot read the line '{line}'")
    for stage in ("before", "after"):
        for check, corner in CHECKS:
            if (stage, check, corner) not in slack:
                raise ReportError(f"{path} has no {check} slack at {corner} {stage} the ECO")
    return slack


def read_final_timing(path):
    text = read_text(path, "final timing report")
    figures = {}
    for name in FINAL_FIGURES:
        match = re.search(rf"^{name} (-?[0-9.]+)$", text, re.M)
        if not match:
            raise ReportError(f"{path} has no '{name}' line")
        figures[name] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Writes the change record of an ECO from the start and final DEF.")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the ECO result")
    parser.add_argument("--slack", required=True, help="slack table that the ECO round wrote")
    parser.add_argument("--destroyed", required=True, help="nets whose wires the ECO round destroyed")
    parser.add_argument("--final-timing", required=True, help="the flow's final timing report of the ECO result")
    parser.add_argument("--lef", action="append", required=True, help="LEF that names the filler cells")
    parser.add_argument("--out", required=True, help="change record to write")
    args = parser.parse_args()

    try:
        fillers = read_fillers(args.lef)
        start_cells, start_nets, start_pins, start_special = read_def(args.start)
        final_cells, final_nets, final_pins, final_special = read_def(args.final)
        slack = read_slack(args.slack)
        final_timing = read_final_timing(args.final_timing)
        destroyed = read_text(args.destroyed, "list of destroyed nets").split()
    except ReportError as error:
        print(f"ECO FAIL: {error}", file=sys.stderr)
        return 1

    # CELLS
    def logic(cells):
        return dict((name, cell) for name, cell in cells.items() if cell[0] not in fillers)

    start_logic = logic(start_cells)
    final_logic = logic(final_cells)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    kept = sorted(set(start_logic) & set(final_logic))
    resized = [name for name in kept if start_logic[name][0] != final_logic[name][0]]
    moved = [name for name in kept if start_logic[name][1:] != final_logic[name][1:]]
    moved_resized = [name for name in moved if start_logic[name][0] != final_logic[name][0]]
    start_fill = len(start_cells) - len(start_logic)
    final_fill = len(final_cells) - len(final_logic)

    # NETS
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    both = sorted(set(start_nets) & set(final_nets))
    reconnected = [name for name in both if start_nets[name]["pins"] != final_nets[name]["pins"]]
    rerouted = [name for name in both if start_nets[name]["wires"] != final_nets[name]["wires"]]
    rerouted += [name for name in new_nets if final_nets[name]["wires"]]
    changed_pins = sorted(name for name in set(start_pins) | set(final_pins)
                          if start_pins.get(name) != final_pins.get(name))
    changed_special = sorted(name for name in set(start_special) | set(final_special)
                             if start_special.get(name) != final_special.get(name))

    # CLOCK TREE
    # The router may patch a clock net's metal next to a new cell, which
    # dont_touch does not prevent, so changed clock wires are recorded. Any
    # change to the connections or cells of the tree fails.
    clock_nets = [name for name in both if start_nets[name]["clock"]]
    clock_reconnected = [name for name in clock_nets if start_nets[name]["pins"] != final_nets[name]["pins"]]
    clock_reconnected += [name for name in gone_nets if start_nets[name]["clock"]]
    clock_reconnected += [name for name in new_nets if final_nets[name]["clock"]]
    clock_rerouted = [name for name in clock_nets if start_nets[name]["wires"] != final_nets[name]["wires"]]
    clock_cells = set()
    for name in clock_nets:
        clock_cells.update(cell for cell, pin in start_nets[name]["pins"] if cell != "PIN")
    clock_cells_changed = sorted(clock_cells & (set(resized) | set(moved) | set(removed)))

    # RECORD
    summary = [
        ("cells added", len(added)),
        ("cells removed", len(removed)),
        ("cells resized", len(resized)),
        ("cells moved", len(moved)),
        ("cells moved and resized", len(moved_resized)),
        ("nets added", len(new_nets)),
        ("nets removed", len(gone_nets)),
        ("nets reconnected", len(reconnected)),
        ("nets rerouted", len(rerouted)),
        ("nets with wires destroyed", len(destroyed)),
        ("clock nets reconnected", len(clock_reconnected)),
        ("clock nets rerouted", len(clock_rerouted)),
        ("clock tree cells changed", len(clock_cells_changed)),
        ("pins changed", len(changed_pins)),
        ("special nets changed", len(changed_special)),
        ("fillers at start", start_fill),
        ("fillers at the end", final_fill),
    ]
    lines = [f"ECO change record: {args.start} to {args.final}"]
    lines += [f"{name:<28}{count:>8}" for name, count in summary]
    lines.append(f"{'slack (ps)':<14}{'before worst':>14}{'before total':>14}{'after worst':>14}{'after total':>14}")
    for check, corner in CHECKS:
        before = slack[("before", check, corner)]
        after = slack[("after", check, corner)]
        lines.append(f"{check + ' ' + corner:<14}{before[0]:>14.2f}{before[1]:>14.2f}{after[0]:>14.2f}{after[1]:>14.2f}")
    lines.append("flow final report: " + ", ".join(f"{name} {final_timing[name]:.2f}" for name in FINAL_FIGURES))
    lines.append("")

    def listing(title, rows):
        lines.append(f"{title} ({len(rows)})")
        lines.extend(f"  {row}" for row in rows)
        lines.append("")

    def place(cell):
        return f"{cell[0]} ({cell[1]} {cell[2]}) {cell[3]}"

    listing("Cells added", [f"{name} {place(final_logic[name])}" for name in added])
    listing("Cells removed", [f"{name} {place(start_logic[name])}" for name in removed])
    listing("Cells resized", [f"{name} {start_logic[name][0]} -> {final_logic[name][0]}" for name in resized])
    listing("Cells moved", [f"{name} {place(start_logic[name])} -> {place(final_logic[name])}" for name in moved])
    listing("Nets added", new_nets)
    listing("Nets removed", gone_nets)
    listing("Nets reconnected", reconnected)
    listing("Nets rerouted", sorted(rerouted))
    listing("Nets with wires destroyed", destroyed)
    listing("Clock nets reconnected", sorted(clock_reconnected))
    listing("Clock nets rerouted", sorted(clock_rerouted))
    listing("Clock tree cells changed", clock_cells_changed)
    listing("Pins changed", changed_pins)
    listing("Special nets changed", changed_special)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    # The clock tree, the pins and the power grid must come through the ECO
    # untouched.
    held = ("clock nets reconnected", "clock tree cells changed", "pins changed", "special nets changed")
    broken = [name for name, count in summary if name in held and count > 0]
    if broken:
        print(f"ECO FAIL: {', '.join(broken)}, see {args.out}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
