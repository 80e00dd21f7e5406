#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
SINK_PINS = ("CLK", "clk")
NUMBER = r"(-?\d\.\d+e[-+]\d+)"
CELL_LINE = re.compile(rf"^ {NUMBER} {NUMBER} {NUMBER} {NUMBER} (\S+)$")
CELL_HEADER = [
    "     Internal    Switching      Leakage        Total",
    "        Power        Power        Power        Power (Watts)",
    "-" * 52,
]
CORNERS = ("tt", "ss")
WINDOWS = ("idle", "workload")
COLUMNS = [(corner, window) for corner in CORNERS for window in WINDOWS]
TREE_ROW = "clock tree"
# The report prints milliwatts to four places.
REPORT_ROUNDING_MW = 0.00005


def fail(message, title="CLOCK POWER"):
    print(f"{title} FAIL: {message}")
    sys.exit(1)


def readable(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


# NETLIST
def read_netlist(path):
    cells = {}
    nets = {}
    for cell, name, body in INSTANCE.findall(readable(path)):
        if cell == "module":
            continue
        name = name.lstrip("\\")
        if name in cells:
            fail(f"{path}: cell {name} is declared twice")
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip().lstrip("\\").strip()
            if net and not net.startswith("{"):
                pins[pin] = net
                nets.setdefault(net, []).append((name, pin))
        cells[name] = (cell, pins)
    if not cells:
        fail(f"no cells found in {path}")
    return cells, nets


def tree_pattern(path):
    for line in readable(path).splitlines():
        fields = line.split("\t")
        if len(fields) == 4 and fields[0] == TREE_ROW:
            return re.compile(fields[3])
    fail(f"{path} has no rule for the {TREE_ROW} row")


# TREES
# Each clock is followed from its port through buffers, inverters and clock
# gates. A buffer records the gate it hangs below (None on the root), its
# level under that gate or the port, and what it drives. A gate records the
# gate above it and the buffers between the two.
def trace(clock, cells, nets):
    if clock not in nets:
        fail(f"the netlist has no net {clock}")
    buffers = {}
    gates = {}
    sinks = {}
    others = []
    pending = [(clock, None, None, 0)]
    while pending:
        net, gate, parent, level = pending.pop()
        for name, pin in nets[net]:
            cell, pins = cells[name]
            if BUFFER.match(cell) and pin == "A":
                kind = "buffer"
            elif GATE.match(cell) and pin == "CLK":
                kind = "gate"
            elif pin in SINK_PINS and not BUFFER.match(cell) and not GATE.match(cell):
                kind = "sink"
            elif pin in ("Y", "GCLK"):
                continue
            else:
                others.append(f"{name}/{pin}")
                continue
            if name in buffers or name in gates or name in sinks:
                fail(f"{clock}: {name} is reached twice")
            if parent is not None:
                buffers[parent][kind + "s"].append(name)
            if kind == "sink":
                sinks[name] = gate
            elif kind == "gate":
                if "GCLK" not in pins:
                    fail(f"{clock}: clock gate {name} has no GCLK net")
                gates[name] = {"above": level, "over": gate, "below": []}
                if gate is not None:
                    gates[gate]["below"].append(name)
                pending.append((pins["GCLK"], name, None, 0))
            else:
                if "Y" not in pins:
                    fail(f"{clock}: buffer {name} has no Y net")
                buffers[name] = {"gate": gate, "level": level + 1, "buffers": [], "gates": [], "sinks": []}
                pending.append((pins["Y"], gate, name, level + 1))
    for name, gate in gates.items():
        level = 1
        over = gate["over"]
        while over is not None:
            level += 1
            over = gates[over]["over"]
        gate["level"] = level
    return buffers, gates, sinks, others


# Each buffer's reach is the set of gates and the count of registers in
# its subtree, down to the next gate.
def reached(buffers):
    reach = {}
    loads = {}

    def visit(name):
        if name not in reach:
            found = set(buffers[name]["gates"])
            count = len(buffers[name]["sinks"])
            for child in buffers[name]["buffers"]:
                child_gates, child_count = visit(child)
                found |= child_gates
                count += child_count
            reach[name] = found
            loads[name] = count
        return reach[name], loads[name]

    sys.setrecursionlimit(10000)
    for name in buffers:
        visit(name)
    return reach, loads


# CLASSES
# Above the gates a buffer is classed by the gates that it reaches. Below a
# gate on the root it is inner or leaf, unless bank gates hang below that
# gate: its buffers then lead to a bank gate or feed its own registers
# alone. A buffer that drives nothing, or a gate that stands where its kind
# cannot, fits no class and fails the run.
ABOVE_CLASSES = ["root, registers only", "above unit gates only", "above bank gates only",
                 "above unit and bank gates"]
BELOW_CLASSES = ["below gates, inner", "below gates, leaf"]
NESTED_CLASSES = ["between unit and bank gates", "below unit gates, own registers only", "below bank gates"]
GATE_CLASSES = ["unit gates, level 1", "bank gates, level 1", "bank gates, level 2"]
BUFFER_CLASSES = ABOVE_CLASSES + BELOW_CLASSES + NESTED_CLASSES


def gate_kind(name, gates, bank_gates):
    gate = gates[name]
    kind = "bank" if name in bank_gates else "unit"
    if gate["level"] > 2:
        return kind, f"a gate at level {gate['level']}"
    if gate["level"] == 2 and kind != "bank":
        return kind, "a gate at level 2 that the bank gate pattern does not name"
    if gate["below"] and kind == "bank":
        return kind, "a bank gate with gates below it"
    return kind, None


def classify(clock, buffers, gates, bank_gates):
    reach, loads = reached(buffers)
    classes = {label: [] for label in BUFFER_CLASSES + GATE_CLASSES} if gates else {}
    unfit = []
    for name, buffer in buffers.items():
        targets = reach[name]
        if not targets and loads[name] == 0:
            unfit.append((name, "drives no register or gate"))
            continue
        if buffer["gate"] is None:
            if not targets:
                label = "root, registers only"
            elif targets <= bank_gates:
                label = "above bank gates only"
            elif targets.isdisjoint(bank_gates):
                label = "above unit gates only"
            else:
                label = "above unit and bank gates"
        else:
            gate = gates[buffer["gate"]]
            kind, problem = gate_kind(buffer["gate"], gates, bank_gates)
            if problem:
                unfit.append((name, f"below {buffer['gate']}, {problem}"))
                continue
            if gate["level"] == 2:
                label = "below bank gates"
            elif gate["below"]:
                label = "between unit and bank gates" if targets else "below unit gates, own registers only"
            elif buffer["sinks"]:
                label = "below gates, leaf"
            else:
                label = "below gates, inner"
        classes.setdefault(label, []).append(name)
    for name in gates:
        kind, problem = gate_kind(name, gates, bank_gates)
        if problem:
            unfit.append((name, problem))
            continue
        classes[f"{kind} gates, level {gates[name]['level']}"].append(name)
    return {f"{clock}: {label}": names for label, names in classes.items()}, reach, unfit


# CELL POWER
def read_cell_power(path, netlist_cells):
    lines = readable(path).splitlines()
    if lines[:3] != CELL_HEADER:
        fail(f"{path} does not begin with the header of a report by instance")
    power = {}
    for number, line in enumerate(lines[3:], 4):
        match = CELL_LINE.match(line)
        if not match:
            fail(f"{path}, line {number}: unread line '{line}'")
        name = re.sub(r"\\(.)", r"\1", match.group(5))
        if name in power:
            fail(f"{path}, line {number}: {name} is listed twice")
        power[name] = [float(value) for value in match.groups()[:4]]
    missing = sorted(set(netlist_cells) - set(power))
    extra = sorted(set(power) - set(netlist_cells))
    if missing:
        fail(f"{path} lacks {len(missing)} cells of the netlist, e.g. {', '.join(missing[:3])}")
    if extra:
        fail(f"{path} lists {len(extra)} cells that the netlist lacks, e.g. {', '.join(extra[:3])}")
    return power


def total_mw(power, names, position=3):
    return 1e3 * sum(power[name][position] for name in names)


# REPORT ROWS
def report_rows(path):
    rows = {}
    section = None
    for line in readable(path).splitlines():
        heading = re.match(r"^(TT|SS), (idle|workload) window$", line)
        if heading:
            section = (heading.group(1).lower(), heading.group(2))
            continue
        if section and line.startswith(TREE_ROW + " "):
            fields = line[len(TREE_ROW):].split()
            try:
                rows[section] = (int(fields[0]), float(fields[5]))
            except (IndexError, ValueError):
                fail(f"{path}: unread {TREE_ROW} row '{line}'")
            section = None
    for column in COLUMNS:
        if column not in rows:
            fail(f"{path} has no {TREE_ROW} row for {column[0].upper()}, {column[1]} window")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--report")
    parser.add_argument("--lists")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--bank-gates", required=True)
    parser.add_argument("--classes-only", action="store_true", help="the classes and their counts, without power")
    args = parser.parse_args()
    if not args.classes_only and not (args.report and args.lists):
        parser.error("--report and --lists are needed unless --classes-only is given")

    cells, nets = read_netlist(args.netlist)
    row_pattern = tree_pattern(args.rules)
    bank_pattern = re.compile(args.bank_gates)
    columns = [] if args.classes_only else COLUMNS
    powers = {(corner, window): read_cell_power(Path(args.lists) / f"{corner}_{window}_cells.txt", cells)
              for corner, window in columns}
    rows = {} if args.classes_only else report_rows(args.report)

    classes = {}
    places = {}
    all_buffers = {}
    all_gates = {}
    others = []
    unfit = []
    details = {}
    for clock in args.clock:
        buffers, gates, sinks, loose = trace(clock, cells, nets)
        bank_gates = {name for name in gates if bank_pattern.search(name)}
        found, reach, misfits = classify(clock, buffers, gates, bank_gates)
        classes.update(found)
        all_buffers.update(buffers)
        all_gates.update(gates)
        others += loose
        unfit += misfits
        details[clock] = (buffers, gates, sinks, bank_gates, reach)
        if gates:
            for place, labels in (("above the gates", ABOVE_CLASSES), ("between the gate levels", NESTED_CLASSES[:1]),
                                  ("below the gates", BELOW_CLASSES + NESTED_CLASSES[1:])):
                places[f"{clock}: {place}"] = [name for label in labels for name in found[f"{clock}: {label}"]]

    def table_row(label, names):
        figures = "".join(f"{total_mw(powers[column], names):>13.4f}" for column in columns)
        print(f"{label:<48}{len(names):>6}{figures}")

    # CLASS TABLE
    if args.classes_only:
        print(f"Clock buffers and gates of {args.netlist}, classes without power")
    else:
        print(f"Clock buffers and gates of {args.netlist}, power from the lists in {args.lists} (mW)")
    print()
    header = "".join(f"{corner.upper() + ' ' + window:>13}" for corner, window in columns)
    print(f"{'class':<48}{'cells':>6}{header}")
    for label, names in classes.items():
        table_row(label, names)
    tree_cells = sorted(name for name in cells if row_pattern.search(name))
    in_row = [name for name in all_buffers if row_pattern.search(name)]
    gate_names = list(all_gates)
    for label, names in places.items():
        table_row(label, names)
    for label, names in (("all buffers", list(all_buffers)), (f"buffers in the {TREE_ROW} row", in_row),
                         ("all gates", gate_names), ("buffers and gates", list(all_buffers) + gate_names)):
        table_row(label, names)
    if rows:
        print(f"{'report, ' + TREE_ROW + ' row':<48}{rows[COLUMNS[0]][0]:>6}"
              + "".join(f"{rows[column][1]:>13.4f}" for column in COLUMNS))
    print()

    # IDLE POWER BY PART
    if not args.classes_only:
        print("TT idle by part (mW)")
        print(f"{'class':<48}{'internal':>10}{'switching':>10}{'leakage':>10}")
        for label, names in classes.items():
            print(f"{label:<48}" + "".join(f"{total_mw(powers['tt', 'idle'], names, position):>10.4f}"
                                           for position in range(3)))
        print()

    # GATES
    # Above counts the buffers from the port, or from the GCLK of the gate
    # above, to the gate's CLK pin, and depth the buffers from the gate to its
    # deepest sink. Alone are the buffers above the gate that serve it and
    # nothing else.
    for clock, (buffers, gates, sinks, bank_gates, reach) in details.items():
        if not gates:
            continue
        power_columns = "" if args.classes_only else " and TT idle power of the buffers that serve it alone and below it"
        print(f"{clock} gates: level, buffers above and below{power_columns}")
        power_header = "" if args.classes_only else f"{'alone':>9}{'below':>9}"
        print(f"{'gate':<66}{'kind':>5}{'level':>6}{'above':>6}{'below':>6}{'depth':>6}{'sinks':>6}{power_header}"
              "  gate above")
        below = {}
        for name, buffer in buffers.items():
            if buffer["gate"] is not None:
                below.setdefault(buffer["gate"], []).append(name)
        for name in sorted(gates):
            gate = gates[name]
            alone = [buffer for buffer, targets in reach.items()
                     if buffers[buffer]["gate"] == gate["over"] and targets == {name}
                     and not buffers[buffer]["sinks"]]
            under = below.get(name, [])
            depth = max((buffers[buffer]["level"] for buffer in under), default=0)
            count = sum(1 for gate_name in sinks.values() if gate_name == name)
            kind = "bank" if name in bank_gates else "unit"
            power = "" if args.classes_only else (f"{total_mw(powers['tt', 'idle'], alone):>9.4f}"
                                                  f"{total_mw(powers['tt', 'idle'], under):>9.4f}")
            print(f"{name:<66}{kind:>5}{gate['level']:>6}{gate['above']:>6}{len(under):>6}{depth:>6}"
                  f"{count:>6}{power}  {gate['over'] or '-'}")
        print()

    # VERDICT
    title = "CLOCK CLASSES" if args.classes_only else "CLOCK POWER"
    unclassified = sorted(set(tree_cells) - set(all_buffers))
    if unclassified:
        fail(f"{len(unclassified)} cells of the {TREE_ROW} row are on no traced clock, e.g. "
             f"{', '.join(unclassified[:3])}", title)
    if others:
        fail(f"{len(others)} clock pins are neither buffer, gate nor register, e.g. {', '.join(sorted(others)[:3])}",
             title)
    if unfit:
        fail(f"{len(unfit)} clock cells fit no class, e.g. "
             + "; ".join(f"{name} ({reason})" for name, reason in sorted(unfit)[:3]), title)
    classed = [name for label, names in classes.items() for name in names]
    if sorted(classed) != sorted(list(all_buffers) + gate_names):
        fail(f"the classes hold {len(classed)} cells, the trees {len(all_buffers) + len(gate_names)}", title)
    for column in columns:
        count, figure = rows[column]
        summed = total_mw(powers[column], tree_cells)
        if count != len(tree_cells):
            fail(f"the report's {TREE_ROW} row holds {count} cells, the netlist {len(tree_cells)}")
        if abs(summed - figure) > REPORT_ROUNDING_MW + 1e-6 * figure:
            fail(f"{column[0].upper()} {column[1]}: the {TREE_ROW} buffers add up to {summed:.4f} mW, "
                 f"the report gives {figure:.4f} mW")
    levels = {}
    for gate in all_gates.values():
        levels[gate["level"]] = levels.get(gate["level"], 0) + 1
    split = ", ".join(f"{len(names)} {label.split(': ', 1)[1]}" for label, names in places.items())
    summary = (f"{len(all_buffers)} buffers and {len(all_gates)} gates on {', '.join(args.clock)} in "
               f"{sum(1 for names in classes.values() if names)} classes, gates "
               + ", ".join(f"{count} at level {level}" for level, count in sorted(levels.items())) + f", {split}")
    if args.classes_only:
        print(f"{title} PASS: {summary}")
    else:
        outside = len(all_buffers) - len(in_row)
        print(f"{title} PASS: {summary}, {outside} buffers outside the {TREE_ROW} row, "
              f"which the report matches in all four windows")


if __name__ == "__main__":
    main()
