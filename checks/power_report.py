#!/usr/bin/env python3
import argparse
import filecmp
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

import power_units

GROUPS = ("sequential", "combinational", "clock", "macro")
WINDOWS = ("workload", "idle")
FIGURES = ("idle_start_ns", "idle_end_ns", "load_start_ns", "load_end_ns")


def fail(message):
    print(f"POWER REPORT FAIL: {message}")
    sys.exit(1)


def mw(watts):
    return watts * 1e3


def ghz(period_ns):
    return f"{1 / period_ns:.2f} GHz"


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


# CORNER TABLES
# Rows written by checks/power_report.tcl: the clocks, every group of each
# window, each SRAM with its clock edge rate and its Liberty power, and the
# file beside the table that lists every cell of each window.
def read_table(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    table = {"clocks": {}, "groups": {}, "srams": {}, "cells": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 3:
                table["clocks"][fields[1]] = float(fields[2])
            elif fields[0] == "group" and len(fields) == 7:
                table["groups"][fields[1], fields[2]] = [float(value) for value in fields[3:]]
            elif fields[0] == "sram" and len(fields) == 6:
                table["srams"][fields[1], fields[2]] = (fields[3], float(fields[4]), float(fields[5]))
            elif fields[0] == "cells" and len(fields) == 3 and fields[1] in WINDOWS:
                table["cells"][fields[1]] = str(Path(path).parent / fields[2])
            elif fields[0] != "corner":
                fail(f"{path}: unread line '{line}'")
        except ValueError:
            fail(f"{path}: unread line '{line}'")
    for window in WINDOWS:
        for group in ("total",) + GROUPS:
            if (window, group) not in table["groups"]:
                fail(f"{path}: no {group} group for the {window} window")
        if not any(key[0] == window for key in table["srams"]):
            fail(f"{path}: no SRAM rows for the {window} window")
        if window not in table["cells"]:
            fail(f"{path}: no cell list for the {window} window")
    if not table["clocks"]:
        fail(f"{path}: no clocks")
    return table


def operating_point(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as file:
        head = file.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        fail(f"{liberty} states no nominal voltage and temperature")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


# WINDOWS AND CLOCK PORTS
def read_figures(log):
    if not Path(log).is_file():
        fail(f"{log} is missing")
    figures = {}
    for line in Path(log).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in FIGURES:
            figures[fields[1]] = float(fields[2])
    for name in FIGURES:
        if name not in figures:
            fail(f"{log} has no FIGURE {name}")
    return figures


# Rising edges of each clock port over the window, from the records of the
# nets directly under the design instance.
def port_frequencies(saif, scope, ports):
    if not Path(saif).is_file():
        fail(f"{saif} is missing")
    text = Path(saif).read_text()
    duration = re.search(r"^\(DURATION (\d+)\)", text, re.M)
    if not duration or not re.search(r"^\(TIMESCALE 1 ps\)", text, re.M):
        fail(f"{saif} has no duration in ps")
    stack = []
    counts = {}
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1].replace("\\", ""))
        elif line == "(NET":
            stack.append(None)
        elif line == ")":
            if stack:
                stack.pop()
        elif [name for name in stack if name is not None] == scope:
            record = re.match(r"^\((\w+) .*\(TC (\d+)\)\)$", line)
            if record and record.group(1) in ports:
                counts[record.group(1)] = int(record.group(2))
    missing = [port for port in ports if port not in counts]
    if missing:
        fail(f"{saif} has no record of {', '.join(missing)}")
    return {port: counts[port] / 2 / (int(duration.group(1)) * 1e-12) / 1e6 for port in ports}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "TABLE", "SPEF", "LIBERTY"))
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--idle-nets", required=True)
    parser.add_argument("--load-nets", required=True)
    parser.add_argument("--scope", required=True, help="design instance, as tb/dut")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--handoff-netlist", help="the hand-off copy, which must be the same file")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--bench", required=True, help="testbench top")
    parser.add_argument("--run", required=True, help="netlist, index and plusargs of the simulated run")
    parser.add_argument("--unit-rules", required=True, help="rules that give each cell its row by unit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = []
    for name, table, spef, liberty in args.corner:
        if not Path(spef).is_file():
            fail(f"{spef} is missing")
        corners.append((name.upper(), read_table(table), spef, operating_point(liberty)))

    # The windows were simulated for the run and netlist named here, which
    # must be the netlist analysed.
    if not Path(args.run).is_file():
        fail(f"{args.run} is missing")
    run = dict(line.split("\t", 1) for line in Path(args.run).read_text().splitlines() if "\t" in line)
    if set(run) != {"netlist", "run", "plusargs"} or not run["run"]:
        fail(f"{args.run} does not name the netlist, run and plusargs")
    if run["netlist"] != args.netlist:
        fail(f"the windows were simulated on {run['netlist']}, not on {args.netlist}")

    if args.handoff_netlist:
        if not Path(args.handoff_netlist).is_file():
            fail(f"{args.handoff_netlist} is missing")
        if not filecmp.cmp(args.netlist, args.handoff_netlist, shallow=False):
            fail(f"{args.netlist} differs from the hand-off {args.handoff_netlist}")

    limits = Path(args.limits)
    if not limits.is_file():
        fail(f"{limits} is missing")
    limit_data = tomllib.loads(limits.read_text())
    sram_mw = limit_data.get("power", {}).get("macro_mw", {})
    if not sram_mw:
        fail(f"{limits} gives no SRAM figures under [power] macro_mw")

    # The limits give the SRAM figures at 1.06 GHz, the frequency of their
    # own core clock, whose period is read here.
    reference = [clock.get("period_ns") for clock in limit_data.get("timing", {}).get("clock", [])
                 if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    if len(reference) != 1 or not isinstance(reference[0], (int, float)) or reference[0] <= 0:
        fail(f"{limits} gives no single period_ns for clk in the mode func")
    sram_period_ns = float(reference[0])

    figures = read_figures(args.workload_log)
    windows = {
        "idle": (figures["idle_start_ns"], figures["idle_end_ns"]),
        "workload": (figures["load_start_ns"], figures["load_end_ns"]),
    }
    for window, (start, end) in windows.items():
        if end <= start:
            fail(f"the {window} window is empty")

    # CLOCKS
    # Every corner is analysed at the constrained periods, which the
    # simulation must have run within 1%.
    periods = corners[0][1]["clocks"]
    for name, table, _, _ in corners[1:]:
        if table["clocks"] != periods:
            fail(f"the clocks of {name} differ from those of {corners[0][0]}")
    scope = args.scope.split("/")
    measured = {
        "idle": port_frequencies(args.idle_nets, scope, list(periods)),
        "workload": port_frequencies(args.load_nets, scope, list(periods)),
    }
    for window, frequencies in measured.items():
        for clock, frequency in frequencies.items():
            if abs(frequency * periods[clock] / 1e3 - 1.0) > 0.01:
                fail(f"{clock} ran at {frequency:.1f} MHz in the {window} window, "
                     f"the constraints give {1e3 / periods[clock]:.1f} MHz")
    core_period_ns = periods.get("clk")
    if core_period_ns is None:
        fail("the constraints have no clock clk")

    # SRAMS
    # Each figure is scaled from the limits' clock to the core clock. The
    # full-load figure holds in the workload window. In the idle window each
    # SRAM is taken at the fraction of core clock cycles in which its own
    # clock pin saw an edge.
    sram_scale = sram_period_ns / core_period_ns
    sram_at_clock = {cell: figure * sram_scale for cell, figure in sram_mw.items()}
    sram_rows = {}
    for name, table, _, _ in corners:
        for (window, instance), (cell, edge_rate, liberty_w) in table["srams"].items():
            if cell not in sram_mw:
                fail(f"{cell} ({instance}) has no figure under [power] macro_mw")
            clocked = edge_rate / 2 * core_period_ns * 1e-9
            counted = sram_at_clock[cell] * (1.0 if window == "workload" else clocked)
            sram_rows[name, window, instance] = (cell, clocked, counted, liberty_w)

    summary = {}
    for name, table, _, _ in corners:
        for window in WINDOWS:
            groups = table["groups"]
            cells = groups[window, "total"][3] - groups[window, "macro"][3]
            leakage = groups[window, "total"][2] - groups[window, "macro"][2]
            srams = sum(row[2] for key, row in sram_rows.items() if key[:2] == (name, window))
            liberty = sum(row[3] for key, row in sram_rows.items() if key[:2] == (name, window))
            summary[name, window] = (cells, srams, liberty, leakage)
            if cells <= 0.0:
                fail(f"no standard-cell power at {name} in the {window} window")

    # UNITS
    # The cells' own figures, summed by the row that the rules give each
    # cell. The SRAM rows take the estimates above.
    rules = power_units.read_rules(args.unit_rules)
    assignment, waves = power_units.assign(*power_units.read_netlist(args.netlist), rules)
    for _, _, instance in sram_rows:
        if assignment.get(instance, ("", ""))[1] != "sram":
            fail(f"the SRAM {instance} falls in no SRAM row of {args.unit_rules}")
    units = {}
    cell_totals = {}
    for name, table, _, _ in corners:
        for window in WINDOWS:
            groups = table["groups"]
            totals = {"cells": [total - macro for total, macro in zip(groups[window, "total"], groups[window, "macro"])],
                      "macro": groups[window, "macro"]}
            cell_totals[name, window] = totals["cells"]
            power = power_units.read_cell_power(table["cells"][window])
            units[name, window] = power_units.unit_power(power, assignment, totals, table["cells"][window])

    # REPORT
    first = corners[0][0]
    lines = [
        f"Power of the routed macro {args.top}",
        "=" * len(f"Power of the routed macro {args.top}"),
        "",
        "Standard-cell power is analysed on the routed netlist with its extracted",
        "parasitics and the switching activity of two windows of one bench run.",
        "The SRAM lines are the specification's figures scaled to the core clock,",
        "not an analysis, so they and every total that holds them are estimates.",
        "",
        "Sources",
        "-------",
        f"netlist           {shown(args.netlist)}"
        + (f", the same file as {shown(args.handoff_netlist)}" if args.handoff_netlist else ""),
        f"constraints       {shown(args.sdc)}",
        f"activity          testbench {args.bench}, run {run['run']} of the bench's list with seed {run['run']}",
        f"                  ({run['plusargs']}),",
        "                  simulated on the netlist without cell delays, so glitches are left out",
        f"workload window   {windows['workload'][0]:.1f} to {windows['workload'][1]:.1f} ns "
        f"({windows['workload'][1] - windows['workload'][0]:.1f} ns), from the first tile's first result",
        "                  to the last tile's first result",
        f"idle window       {windows['idle'][0]:.1f} to {windows['idle'][1]:.1f} ns "
        f"({windows['idle'][1] - windows['idle'][0]:.1f} ns), clocks running, no tile in flight,",
        "                  the chain quiet",
    ]
    for name, _, spef, point in corners:
        lines.append(f"{name:<17} {point}, parasitics {shown(spef)}")
    lines.append(f"SRAM figures      {shown(args.limits)}, [power] macro_mw, given at {ghz(sram_period_ns)}")

    lines += ["", "Clocks", "------",
              f"{'clock':<8}{'period':>10}{'constrained':>14}{'in workload':>14}{'in idle':>12}",
              f"{'':<8}{'ns':>10}{'MHz':>14}{'MHz':>14}{'MHz':>12}"]
    for clock, period in periods.items():
        lines.append(f"{clock:<8}{period:>10.3f}{1e3 / period:>14.1f}"
                     f"{measured['workload'][clock]:>14.1f}{measured['idle'][clock]:>12.1f}")
    lines.append("Every corner is analysed at the constrained frequencies.")

    lines += ["", "Summary (mW)", "------------",
              f"{'corner':<8}{'window':<10}{'sequential':>12}{'combinational':>15}{'clock':>10}"
              f"{'cells':>10}{'SRAMs':>10}{'total':>10}",
              f"{'':<8}{'':<10}{'':>12}{'':>15}{'network':>10}{'':>10}{'(est.)':>10}{'(est.)':>10}"]
    for name, table, _, _ in corners:
        for window in WINDOWS:
            groups = table["groups"]
            cells, srams, _, _ = summary[name, window]
            lines.append(f"{name:<8}{window:<10}{mw(groups[window, 'sequential'][3]):>12.4f}"
                         f"{mw(groups[window, 'combinational'][3]):>15.4f}{mw(groups[window, 'clock'][3]):>10.4f}"
                         f"{mw(cells):>10.4f}{srams:>10.3f}{mw(cells) + srams:>10.3f}")

    lines += ["", "Standard cells, idle against full load", "--------------------------------------",
              f"{'corner':<8}{'window':<10}{'cells':>10}{'leakage':>10}{'leakage':>10}{'idle to':>11}",
              f"{'':<8}{'':<10}{'mW':>10}{'mW':>10}{'share':>10}{'full load':>11}"]
    for name, _, _, _ in corners:
        for window in WINDOWS:
            cells, _, _, leakage = summary[name, window]
            ratio = f"{100 * cells / summary[name, 'workload'][0]:>10.2f}%" if window == "idle" else ""
            lines.append(f"{name:<8}{window:<10}{mw(cells):>10.4f}{mw(leakage):>10.4f}"
                         f"{100 * leakage / cells:>9.2f}%{ratio}")

    lines += ["", "Standard-cell groups (mW)", "-------------------------",
              f"{'corner':<8}{'window':<10}{'group':<15}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}"]
    for name, table, _, _ in corners:
        for window in WINDOWS:
            for group in GROUPS[:3]:
                values = table["groups"][window, group]
                lines.append(f"{name:<8}{window:<10}{group:<15}" + "".join(
                    f"{mw(value):>{width}.4f}" for value, width in zip(values, (10, 11, 10, 10))))

    instances = sorted({key[2] for key in sram_rows if key[0] == first})
    cells_used = sorted({sram_rows[first, "workload", instance][0] for instance in instances})
    at_limits = sum(sram_mw[sram_rows[first, "workload", instance][0]] for instance in instances)
    at_clock = sum(sram_at_clock[sram_rows[first, "workload", instance][0]] for instance in instances)
    lines += ["", "SRAMs (estimates, mW)", "---------------------",
              f"The limits give each figure at {ghz(sram_period_ns)} ({sram_period_ns:.3f} ns), and each is scaled",
              f"to the core clock, {ghz(core_period_ns)} ({core_period_ns:.3f} ns), by {sram_scale:.4f}. The same figures",
              "serve both corners, because the specification gives one.",
              f"{'instance':<26}{'cell':<18}{'limits':>8}{'at clock':>10}{'workload':>10}{'idle':>8}"
              f"{'clocked cycles':>16}{'clocked cycles':>16}",
              f"{'':<26}{'':<18}{'':>8}{'':>10}{'':>10}{'':>8}{'in workload':>16}{'in idle':>16}"]
    for instance in instances:
        cell, load_clocked, load_mw, _ = sram_rows[first, "workload", instance]
        _, idle_clocked, idle_mw, _ = sram_rows[first, "idle", instance]
        lines.append(f"{instance:<26}{cell:<18}{sram_mw[cell]:>8.3f}{sram_at_clock[cell]:>10.3f}{load_mw:>10.3f}"
                     f"{idle_mw:>8.3f}{100 * load_clocked:>15.1f}%{100 * idle_clocked:>15.1f}%")
    lines.append(f"{'all':<26}{'':<18}{at_limits:>8.3f}{at_clock:>10.3f}"
                 f"{summary[first, 'workload'][1]:>10.3f}{summary[first, 'idle'][1]:>8.3f}")
    lines += ["",
              "The sign-off command's power and drop checks take the limits' figures as they",
              f"stand ({', '.join(f'{sram_mw[cell]:g} mW for {cell}' for cell in cells_used)}, "
              f"{at_limits:.3f} mW in all).",
              "This report's SRAM lines and totals take them scaled to the core clock",
              f"({', '.join(f'{sram_at_clock[cell]:.2f} mW for {cell}' for cell in cells_used)}, "
              f"{at_clock:.3f} mW in all)."]

    # UNIT TABLES
    # Every table keeps the order of the TT workload totals, so that they
    # read across.
    counts = {}
    for row, kind in assignment.values():
        count = counts.setdefault(row, [0, 0, kind == "sram"])
        count[0] += 1
        count[1] += kind != "connection"
    cell_rows = sorted((row for row, count in counts.items() if not count[2]),
                       key=lambda row: -units[first, "workload"][row][3])
    sram_kinds = list(dict.fromkeys(row for row, kind, _, _ in rules if kind == "sram" and row in counts))
    connected = sum(kind == "connection" for _, kind in assignment.values())
    lines += ["", "Standard cells by unit (mW)", "---------------------------",
              f"Every cell falls in one row, by the first rule of {shown(args.unit_rules)} that",
              "matches its instance path or its cell. Synthesis and the router's timing",
              f"repair name most logic cells by number only ({connected:,} here). Each of them",
              "takes the unit that most of its connected cells have, in waves out from the",
              f"cells named by unit. Nets of more than {power_units.LARGEST_NET} cell pins give no votes until the",
              f"waves stop, and then they vote as well for the cells still open ({waves[0]} and",
              f"{waves[1]} waves here). A tie goes to the unit listed first. A cell on the border",
              "between two units can therefore count in the neighbour, and the column named",
              "gives the cells found by name. Cells added by the layout keep rows of their",
              "own, found by their names or, for the tie cells, by their cell, even where a",
              "name carries a unit's path. The SRAM rows are the estimates above and take",
              "no share."]
    for name, _, _, _ in corners:
        for window in WINDOWS:
            rows = units[name, window]
            total = cell_totals[name, window]
            lines += ["", f"{name}, {window} window",
                      f"{'row':<26}{'cells':>7}{'named':>7}{'internal':>10}{'switching':>11}{'leakage':>10}"
                      f"{'total':>10}{'share':>9}"]
            for row in cell_rows:
                lines.append(f"{row:<26}{counts[row][0]:>7}{counts[row][1]:>7}" + "".join(
                    f"{mw(value):>{width}.4f}" for value, width in zip(rows[row], (10, 11, 10, 10)))
                    + f"{100 * rows[row][3] / total[3]:>8.2f}%")
            lines.append(f"{'standard cells':<26}{sum(counts[row][0] for row in cell_rows):>7}"
                         f"{sum(counts[row][1] for row in cell_rows):>7}" + "".join(
                             f"{mw(value):>{width}.4f}" for value, width in zip(total, (10, 11, 10, 10)))
                         + f"{100.0:>8.2f}%")
            srams = 0.0
            for kind in sram_kinds:
                estimate = sum(row[2] for key, row in sram_rows.items()
                               if key[:2] == (name, window) and assignment[key[2]][0] == kind)
                srams += estimate
                lines.append(f"{kind + ' (estimate)':<26}{counts[kind][0]:>7}{'':>48}{estimate:>10.4f}")
            lines.append(f"{'all (estimate)':<26}{'':>55}{mw(total[3]) + srams:>10.4f}")

    liberty = [f"  {name}: {mw(summary[name, 'workload'][2]):.2f} mW in the workload window, "
               f"{mw(summary[name, 'idle'][2]):.2f} mW in the idle window." for name, _, _, _ in corners]
    lines += [
        "",
        "Notes",
        "-----",
        f"- The SRAM figures hold at {ghz(sram_period_ns)} and are taken in proportion to the",
        "  clock, and the workload window counts each SRAM at its full figure. The",
        "  specification gives no idle figure, so the idle window counts each SRAM",
        "  at its figure times the fraction of core clock cycles in which its clock",
        "  pin had an edge, which is zero while its clock gate stays closed. SRAM",
        "  leakage is counted nowhere, because the specification gives none.",
        "- The SRAM Liberty's own power is left out of every line above. It comes to",
        *liberty,
        f"- SS is analysed with the same activity at the same {ghz(core_period_ns)}, the",
        "  constrained frequency at which the macro is signed off at SS. SS and TT",
        "  share their wires and differ in the cells alone.",
        "- At TT the standard-cell figures of both windows are those of make",
        "  idle-power on the routed netlist with the TT SPEF, which reads the same",
        "  activity.",
        "- The sign-off power check takes TT over the whole workload run, idle",
        "  stretches and loading included, rather than a window, so its standard-cell",
        "  figure is an average over both kinds of stretch. Its macro figure is the",
        "  SRAM Liberty's own power with the limits' unscaled figures added on top,",
        "  so it differs from this report's workload SRAM line by the Liberty power",
        f"  less the {at_clock - at_limits:.3f} mW that the scaling adds.",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for name, _, _, _ in corners:
        for window in WINDOWS:
            cells, srams, _, leakage = summary[name, window]
            print(f"{name} {window}: standard cells {mw(cells):.4f} mW, leakage {mw(leakage):.4f} mW "
                  f"({100 * leakage / cells:.2f}%), SRAMs {srams:.3f} mW (estimate), "
                  f"total {mw(cells) + srams:.3f} mW (estimate)")
        print(f"{name} idle to full load, standard cells: "
              f"{100 * summary[name, 'idle'][0] / summary[name, 'workload'][0]:.2f}%")
    print(f"SRAMs at full load: {at_limits:.3f} mW at the limits' figures for {ghz(sram_period_ns)} (sign-off), "
          f"{at_clock:.3f} mW at {ghz(core_period_ns)} (estimate)")
    print(f"units: {len(assignment)} cells in {len(counts)} rows, {connected} of them by connection; {first} workload "
          "largest: " + ", ".join(f"{row} {mw(units[first, 'workload'][row][3]):.2f} mW"
                                  for row in cell_rows[:5]))
    print(f"POWER REPORT WRITTEN: {args.out}")


if __name__ == "__main__":
    main()
