#!/usr/bin/env python3
import argparse
import filecmp
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import pin_activity
import power_units

# Buffers that the layout added
PATH_BUFFER = re.compile(r"^(input|output|hold|rebuffer|load_slew|scan_enable_split)\d+$")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
BUFFER_ROW = (("port buffers", re.compile(r"^(input|output)\d+$")),
              ("hold buffers", re.compile(r"^hold\d+$")),
              ("repair buffers", re.compile(r"^(rebuffer|load_slew|scan_enable_split)\d+$")))
# Output pins of cells and SRAMs
OUTPUT_PIN = re.compile(r"^(Y|Q|QN|GCLK|CON|SN|H|L|rd_out.*|dout.*)$")
BIT = re.compile(r"\[\d+\]")


def fail(message):
    print(f"IDLE SOURCES FAIL: {message}")
    sys.exit(1)


def family(name):
    """A bus or a register family: bit indices and the synthesis suffix dropped."""
    return BIT.sub("[]", re.sub(r"\$_\w+$", "", name))


def read_netlist(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    cells = {}
    for match in pin_activity.INSTANCE.finditer(Path(path).read_text()):
        cell, name, body = match.groups()
        if cell == "module":
            continue
        pins = {pin: net for pin, net in pin_activity.connections(body) if not pin_activity.CONSTANT.match(net)}
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"no cells in {path}")
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if OUTPUT_PIN.match(pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


def read_toggles(path, scope):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    duration, nets = pin_activity.read_saif(path, scope)
    if not nets:
        fail(f"{path} has no nets under {'/'.join(scope)}")
    toggles = {net: int(re.search(r"\(TC (\d+)\)", record).group(1)) for net, record in nets.items()}
    return duration, toggles


def rate(toggles, duration, net):
    """Transitions per microsecond, that is MHz of transitions."""
    return toggles.get(net, 0) / (duration * 1e-6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="run.tsv of the windows, which names their netlist")
    parser.add_argument("--idle-nets", required=True)
    parser.add_argument("--load-nets", required=True)
    parser.add_argument("--scope", required=True, help="design instance, as tb/dut")
    parser.add_argument("--clock", action="append", required=True, help="a clock port")
    parser.add_argument("--rules", required=True, help="rules of the power report's rows")
    parser.add_argument("--cells", nargs=3, action="append", default=[],
                        metavar=("CORNER", "IDLE_LIST", "WORKLOAD_LIST"),
                        help="the power report's lists by cell of one corner")
    parser.add_argument("--out", help="a copy of the listing")
    args = parser.parse_args()

    # Windows simulated on this netlist
    if not Path(args.run).is_file():
        fail(f"{args.run} is missing")
    run = dict(line.split("\t", 1) for line in Path(args.run).read_text().splitlines() if "\t" in line)
    simulated = run.get("netlist", "")
    if not Path(simulated).is_file() or not filecmp.cmp(simulated, args.netlist, shallow=False):
        fail(f"the windows were simulated on {simulated or 'no netlist'}, not on {args.netlist}")

    cells, driver, loads = read_netlist(args.netlist)
    scope = args.scope.split("/")
    idle_ps, idle = read_toggles(args.idle_nets, scope)
    load_ps, load = read_toggles(args.load_nets, scope)
    rules = power_units.read_rules(args.rules)
    assignment, _ = power_units.assign(*power_units.read_netlist(args.netlist), rules)

    def unit(name):
        return assignment.get(name, ("", ""))[0]

    # CLOCK NETWORK
    clock_nets = set()
    gates = {}
    front = []
    for port in args.clock:
        if port not in idle:
            fail(f"the clock port {port} has no record in {args.idle_nets}")
        front.append((port, port))
    while front:
        net, root = front.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if CLOCK_BUFFER.match(name) and "Y" in pins:
                front.append((pins["Y"], root))
            elif cell.startswith("ICG") and pin == "CLK" and "GCLK" in pins:
                gates[name] = (pins["GCLK"], root)
                front.append((pins["GCLK"], root))

    # SOURCES
    def trace(net):
        path = []
        while net in driver and PATH_BUFFER.match(driver[net][0]):
            name = driver[net][0]
            path.append(name)
            net = cells[name][1]["A"]
        return net, path

    sources = {}
    for net, count in idle.items():
        if count == 0 or net in clock_nets or net not in driver and net not in loads:
            continue
        source, _ = trace(net)
        sources.setdefault(source, None)

    # Ends of each source
    groups = {}
    for source in sources:
        if source in driver:
            name = driver[source][0]
            key = (f"{family(name)} ({cells[name][0]}, {unit(name)})", "cell")
        else:
            key = (family(source), "port")
        group = groups.setdefault(key, {"sources": [], "nets": set(), "buffers": set(), "ends": Counter(),
                                        "end_cells": set(), "end_toggling": 0})
        group["sources"].append(source)
        front = [source]
        while front:
            net = front.pop()
            group["nets"].add(net)
            for name, pin in loads[net]:
                if PATH_BUFFER.match(name):
                    group["buffers"].add(name)
                    front.append(cells[name][1]["Y"])
                else:
                    cell, pins = cells[name]
                    group["ends"][f"{pin} of {family(name)} ({cell})"] += 1
                    group["end_cells"].add(name)
                    outputs = [net for pin, net in pins.items() if OUTPUT_PIN.match(pin)]
                    group["end_toggling"] += any(idle.get(output, 0) for output in outputs)

    # POWER
    power = {}
    for corner, idle_list, load_list in args.cells:
        for path in (idle_list, load_list):
            if not Path(path).is_file():
                fail(f"{path} is missing, run make power-report first")
        power[corner.upper()] = {"idle": power_units.read_cell_power(idle_list),
                                 "workload": power_units.read_cell_power(load_list)}

    def mw(corner, window, names, position=3):
        table = power[corner][window]
        missing = [name for name in names if name not in table]
        if missing:
            fail(f"the {corner} {window} list lacks {missing[0]}")
        return sum(table[name][position] for name in names) * 1e3

    # LISTING
    toggling = [net for net, count in idle.items() if count]
    lines = [f"Idle activity of {args.netlist}",
             f"windows: idle {idle_ps / 1e3:.1f} ns ({args.idle_nets}), workload {load_ps / 1e3:.1f} ns ({args.load_nets})",
             "rates are transitions per microsecond (MHz), a clock port makes two a cycle",
             f"nets with toggles in the idle window: {len(toggling)}, "
             f"{sum(net in clock_nets for net in toggling)} of them in the clock network",
             "", "Clock network", "-------------"]
    for port in args.clock:
        lines.append(f"{port:<8} idle {rate(idle, idle_ps, port):8.1f}   workload {rate(load, load_ps, port):8.1f}")
    open_gates = sorted(name for name, (net, _) in gates.items() if idle.get(net, 0))
    lines.append(f"clock gates: {len(gates)}, {len(open_gates)} with a toggling output in the idle window"
                 + (": " + ", ".join(open_gates) if open_gates else ""))
    for name in open_gates:
        net, root = gates[name]
        lines.append(f"  {name} ({root}): idle {rate(idle, idle_ps, net):.1f}, workload {rate(load, load_ps, net):.1f}")

    lines += ["", "Other toggling nets by source", "-----------------------------"]
    if not groups:
        lines.append("none: only the clock network toggles in the idle window")
    ordered = sorted(groups.items(), key=lambda item: -sum(idle.get(net, 0) for net in item[1]["nets"]))
    for (label, kind), group in ordered:
        bits = len(group["sources"])
        idle_rate = sum(rate(idle, idle_ps, net) for net in group["sources"]) / bits
        load_rate = sum(rate(load, load_ps, net) for net in group["sources"]) / bits
        nets = sum(1 for net in group["nets"] if idle.get(net, 0))
        lines.append(f"{kind} {label}: {bits} bits, {nets} toggling nets with the buffers' outputs, "
                     f"idle {idle_rate:.1f} a bit, workload {load_rate:.1f} a bit")
        for row, pattern in BUFFER_ROW:
            members = [name for name in group["buffers"] if pattern.match(name)]
            if members:
                lines.append(f"  {row}: {len(members)}")
        for end, count in group["ends"].most_common(6):
            lines.append(f"  ends at {count} x {end}")
        if len(group["ends"]) > 6:
            lines.append(f"  ends at {sum(group['ends'].values()) - sum(c for _, c in group['ends'].most_common(6))}"
                         " more pins")
        lines.append(f"  cells at the end with a toggling output in the idle window: {group['end_toggling']}")
        for corner in power:
            parts = []
            for row, pattern in BUFFER_ROW:
                members = [name for name in group["buffers"] if pattern.match(name)]
                if members:
                    parts.append(f"{row} {mw(corner, 'idle', members):.4f} ({mw(corner, 'workload', members):.4f})")
            parts.append(f"cells at the end {mw(corner, 'idle', group['end_cells']):.4f} "
                         f"({mw(corner, 'workload', group['end_cells']):.4f})")
            lines.append(f"  {corner} mW idle (workload): " + ", ".join(parts))

    # ROWS
    if power:
        lines += ["", "Buffer rows, mW idle (workload)", "-------------------------------"]
        reached = set().union(*(group["buffers"] for group in groups.values())) if groups else set()
        for corner in power:
            for row, pattern in BUFFER_ROW:
                members = [name for name in cells if pattern.match(name)]
                mine = [name for name in members if name in reached]
                lines.append(f"{corner} {row:<15} {len(members):>5} cells {mw(corner, 'idle', members):.4f} "
                             f"({mw(corner, 'workload', members):.4f}); the {len(mine)} on the sources' paths "
                             f"{mw(corner, 'idle', mine):.4f} ({mw(corner, 'workload', mine):.4f}), "
                             f"of which leakage {mw(corner, 'idle', mine, 2):.4f}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
