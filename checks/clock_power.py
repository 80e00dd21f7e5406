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


def fail(message):
    print(f"CLOCK POWER FAIL: {message}")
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
# level under that gate or the port, and what it drives.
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
                gates[name] = {"level": level, "parent": parent}
                if "GCLK" not in pins:
                    fail(f"{clock}: clock gate {name} has no GCLK net")
                pending.append((pins["GCLK"], name, None, 0))
                gates[name]["top"] = []
                gates[name]["sinks"] = []
            else:
                if "Y" not in pins:
                    fail(f"{clock}: buffer {name} has no Y net")
                buffers[name] = {"gate": gate, "level": level + 1, "buffers": [], "gates": [], "sinks": []}
                if parent is None and gate is not None:
                    gates[gate]["top"].append(name)
                pending.append((pins["Y"], gate, name, level + 1))
            if parent is None and gate is not None and kind == "sink":
                gates[gate]["sinks"].append(name)
    return buffers, gates, sinks, others


def reached_gates(buffers):
    reach = {}

    def visit(name):
        if name not in reach:
            found = set(buffers[name]["gates"])
            for child in buffers[name]["buffers"]:
                found |= visit(child)
            reach[name] = found
        return reach[name]

    sys.setrecursionlimit(10000)
    for name in buffers:
        visit(name)
    return reach


# CLASSES
def classify(clock, buffers, gates, bank_gates):
    reach = reached_gates(buffers)
    classes = {}
    for name, buffer in buffers.items():
        if buffer["gate"] is None:
            targets = reach[name]
            if not targets:
                label = "root, registers only"
            elif targets <= bank_gates:
                label = "above bank gates only"
            elif targets.isdisjoint(bank_gates):
                label = "above unit gates only"
            else:
                label = "above unit and bank gates"
        elif buffer["sinks"]:
            label = "below gates, leaf"
        else:
            label = "below gates, inner"
        classes.setdefault(label, []).append(name)
    for name in gates:
        classes.setdefault("bank gates" if name in bank_gates else "unit gates", []).append(name)
    return {f"{clock}: {label}": names for label, names in classes.items()}, reach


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
    parser.add_argument("--report", required=True)
    parser.add_argument("--lists", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--bank-gates", required=True)
    args = parser.parse_args()

    cells, nets = read_netlist(args.netlist)
    row_pattern = tree_pattern(args.rules)
    bank_pattern = re.compile(args.bank_gates)
    powers = {(corner, window): read_cell_power(Path(args.lists) / f"{corner}_{window}_cells.txt", cells)
              for corner, window in COLUMNS}
    rows = report_rows(args.report)

    classes = {}
    all_buffers = {}
    all_gates = {}
    others = []
    details = {}
    for clock in args.clock:
        buffers, gates, sinks, loose = trace(clock, cells, nets)
        bank_gates = {name for name in gates if bank_pattern.search(name)}
        found, reach = classify(clock, buffers, gates, bank_gates)
        classes.update(found)
        all_buffers.update(buffers)
        all_gates.update(gates)
        others += loose
        details[clock] = (buffers, gates, sinks, bank_gates, reach)

    # CLASS TABLE
    print(f"Clock buffers and gates of {args.netlist}, power from the lists in {args.lists} (mW)")
    print()
    header = "".join(f"{corner.upper() + ' ' + window:>13}" for corner, window in COLUMNS)
    print(f"{'class':<40}{'cells':>6}{header}")
    for label, names in classes.items():
        print(f"{label:<40}{len(names):>6}" + "".join(f"{total_mw(powers[column], names):>13.4f}"
                                                  for column in COLUMNS))
    tree_cells = sorted(name for name in cells if row_pattern.search(name))
    in_row = [name for name in all_buffers if row_pattern.search(name)]
    gate_names = list(all_gates)
    for label, names in (("all buffers", list(all_buffers)), (f"buffers in the {TREE_ROW} row", in_row),
                         ("all gates", gate_names), ("buffers and gates", list(all_buffers) + gate_names)):
        print(f"{label:<40}{len(names):>6}" + "".join(f"{total_mw(powers[column], names):>13.4f}"
                                                  for column in COLUMNS))
    print(f"{'report, ' + TREE_ROW + ' row':<40}{rows[COLUMNS[0]][0]:>6}"
          + "".join(f"{rows[column][1]:>13.4f}" for column in COLUMNS))
    print()

    # IDLE POWER BY PART
    print("TT idle by part (mW)")
    print(f"{'class':<40}{'internal':>10}{'switching':>10}{'leakage':>10}")
    for label, names in classes.items():
        print(f"{label:<40}" + "".join(f"{total_mw(powers['tt', 'idle'], names, position):>10.4f}"
                                       for position in range(3)))
    print()

    # GATES
    # Levels count the buffers from the port to the gate's CLK pin, and from
    # the gate to its deepest sink.
    for clock, (buffers, gates, sinks, bank_gates, reach) in details.items():
        if not gates:
            continue
        print(f"{clock} gates: buffers above and below, and TT idle power of the buffers that serve the gate alone")
        print(f"{'gate':<66}{'kind':>5}{'above':>6}{'below':>6}{'levels':>7}{'sinks':>6}{'alone':>9}{'below':>9}")
        below = {}
        for name, buffer in buffers.items():
            if buffer["gate"] is not None:
                below.setdefault(buffer["gate"], []).append(name)
        for name in sorted(gates):
            alone = [buffer for buffer, targets in reach.items()
                     if buffers[buffer]["gate"] is None and targets == {name}
                     and not buffers[buffer]["sinks"]]
            under = below.get(name, [])
            levels = max((buffers[buffer]["level"] for buffer in under), default=0)
            count = sum(1 for sink, gate in sinks.items() if gate == name)
            kind = "bank" if name in bank_gates else "unit"
            print(f"{name:<66}{kind:>5}{gates[name]['level']:>6}{len(under):>6}{levels:>7}{count:>6}"
                  f"{total_mw(powers['tt', 'idle'], alone):>9.4f}{total_mw(powers['tt', 'idle'], under):>9.4f}")
        print()

    # VERDICT
    unclassified = sorted(set(tree_cells) - set(all_buffers))
    if unclassified:
        fail(f"{len(unclassified)} cells of the {TREE_ROW} row are on no traced clock, e.g. "
             f"{', '.join(unclassified[:3])}")
    if others:
        fail(f"{len(others)} clock pins are neither buffer, gate nor register, e.g. {', '.join(sorted(others)[:3])}")
    for column in COLUMNS:
        count, figure = rows[column]
        summed = total_mw(powers[column], tree_cells)
        if count != len(tree_cells):
            fail(f"the report's {TREE_ROW} row holds {count} cells, the netlist {len(tree_cells)}")
        if abs(summed - figure) > REPORT_ROUNDING_MW + 1e-6 * figure:
            fail(f"{column[0].upper()} {column[1]}: the {TREE_ROW} buffers add up to {summed:.4f} mW, "
                 f"the report gives {figure:.4f} mW")
    outside = len(all_buffers) - len(in_row)
    print(f"CLOCK POWER PASS: {len(all_buffers)} buffers and {len(all_gates)} gates on "
          f"{', '.join(args.clock)} in {len(classes)} classes, {outside} buffers outside the {TREE_ROW} row, "
          f"which the report matches in all four windows")


if __name__ == "__main__":
    main()
