#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KINDS = ("sram", "layout", "unit", "logic")
FIELDS = ("instance", "cell")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-F]+$")
NUMBER = r"(-?\d\.\d+e[-+]\d+)"
CELL_LINE = re.compile(rf"^ {NUMBER} {NUMBER} {NUMBER} {NUMBER} (\S+)$")
CELL_HEADER = [
    "     Internal    Switching      Leakage        Total",
    "        Power        Power        Power        Power (Watts)",
    "-" * 52,
]

# Nets of more pins than this carry resets, enables and clocks, which tell
# nothing of the unit, so they give no votes.
LARGEST_NET = 40


def fail(message):
    print(f"POWER REPORT FAIL: {message}")
    sys.exit(1)


def cells_of(count, verb=""):
    if verb:
        verb = " " + (verb if count == 1 else {"has": "have", "matches": "match"}[verb])
    return (f"{count} cell" if count == 1 else f"{count} cells") + verb


# RULES
def read_rules(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    rules = []
    kinds = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in KINDS or fields[2] not in FIELDS:
            fail(f"{path}, line {number}: not a rule (row, kind, instance or cell, pattern)")
        row, kind, field, pattern = fields
        try:
            compiled = re.compile(pattern)
        except re.error as error:
            fail(f"{path}, line {number}: pattern {pattern}: {error}")
        if kinds.setdefault(row, kind) != kind:
            fail(f"{path}, line {number}: row {row} is of kind {kinds[row]} on an earlier line")
        rules.append((row, kind, field, compiled))
    if sum(kind == "logic" for _, kind, _, _ in rules) != 1:
        fail(f"{path} must hold exactly one rule of kind logic")
    if not any(kind == "unit" for _, kind, _, _ in rules):
        fail(f"{path} holds no unit rule")
    return rules


def unit_rows(rules):
    return list(dict.fromkeys(row for row, kind, _, _ in rules if kind == "unit"))


# NETLIST
# A macro's bus pin takes a concatenation, whose bits are nets of their own.
def read_netlist(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    cells = {}
    nets = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        cell, name, body = match.groups()
        if cell == "module":
            continue
        name = name.lstrip("\\")
        if name in cells:
            fail(f"{path}: cell {name} is declared twice")
        cells[name] = cell
        for _, net in CONNECTION.findall(body):
            for bit in net.strip("{}").split(","):
                bit = bit.strip().lstrip("\\").strip()
                if bit and not CONSTANT.match(bit):
                    nets.setdefault(bit, []).append(name)
    if not cells:
        fail(f"no cells found in {path}")
    return cells, nets


# ASSIGNMENT
# Most logic is named by number only. Each such cell takes the unit that
# most of its connected cells have, in waves out from the cells named by
# unit, as the unit picture does. A tie goes to the unit listed first.
# Layout cells pass votes on but keep their own rows. The few cells whose
# every net is a large one are reached only in a second run of waves in
# which the large nets vote as well.
def assign(cells, nets, rules):
    rows = {}
    unmatched = []
    for name, cell in cells.items():
        for row, kind, field, pattern in rules:
            if pattern.search(name if field == "instance" else cell):
                rows[name] = (row, kind)
                break
        else:
            unmatched.append(name)
    if unmatched:
        fail(f"{cells_of(len(unmatched), 'matches')} no rule, e.g. {', '.join(sorted(unmatched)[:3])}")

    units = unit_rows(rules)
    names = list(cells)
    index = {name: number for number, name in enumerate(names)}
    label = [units.index(rows[name][0]) if rows[name][1] == "unit" else -1 for name in names]
    neighbours = [[] for _ in names]
    large_nets = []
    for members in nets.values():
        members = [index[name] for name in members if rows[name][1] != "sram"]
        if len(members) > LARGEST_NET:
            large_nets.append(members)
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    waiting = [number for number in range(len(names)) if label[number] < 0]
    waves = [0, 0]
    for stage in (0, 1):
        on_large = [[] for _ in names]
        if stage == 1:
            for net, members in enumerate(large_nets):
                for member in members:
                    on_large[member].append(net)
        while waiting:
            large_votes = [Counter(label[member] for member in members if label[member] >= 0)
                           for members in large_nets] if stage == 1 else []
            found = []
            rest = []
            for number in waiting:
                votes = Counter(label[other] for other in neighbours[number] if label[other] >= 0)
                for net in on_large[number]:
                    votes.update(large_votes[net])
                if votes:
                    most = max(votes.values())
                    found.append((number, min(unit for unit, count in votes.items() if count == most)))
                else:
                    rest.append(number)
            if not found:
                break
            for number, unit in found:
                label[number] = unit
            waiting = rest
            waves[stage] += 1

    assignment = {}
    unreached = []
    for number, name in enumerate(names):
        row, kind = rows[name]
        if kind == "logic":
            if label[number] < 0:
                unreached.append(name)
                continue
            assignment[name] = (units[label[number]], "connection")
        else:
            assignment[name] = (row, kind)
    if unreached:
        fail(f"logic named by number: {cells_of(len(unreached), 'has')} no path to a cell named by unit, "
             f"e.g. {', '.join(sorted(unreached)[:3])}")
    return assignment, waves


# CELL POWER
# The tool's report of every cell, in watts, highest total first.
def read_cell_power(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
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
        values = [float(value) for value in match.groups()[:4]]
        if abs(sum(values[:3]) - values[3]) > 1e-6 * sum(abs(value) for value in values) + 1e-18:
            fail(f"{path}, line {number}: internal, switching and leakage of {name} do not add up to its total")
        power[name] = values
    if not power:
        fail(f"{path} lists no cells")
    return power


# UNIT SUMS
# The rows must add up to the groups of the same window, within the
# rounding of the cells' printed digits.
def unit_power(power, assignment, groups, source):
    missing = sorted(set(assignment) - set(power))
    extra = sorted(set(power) - set(assignment))
    if missing:
        fail(f"{source} lacks {cells_of(len(missing))} of the netlist, e.g. {', '.join(missing[:3])}")
    if extra:
        fail(f"{source} lists {cells_of(len(extra))} that the netlist lacks, e.g. {', '.join(extra[:3])}")

    rows = {}
    rounding = {"cells": [1e-15] * 4, "macro": [1e-15] * 4}
    for name, values in power.items():
        row, kind = assignment[name]
        summed = rows.setdefault(row, [0.0, 0.0, 0.0, 0.0])
        bound = rounding["macro" if kind == "sram" else "cells"]
        for position in range(4):
            summed[position] += values[position]
            bound[position] += 1e-6 * abs(values[position])

    kinds = {row: "macro" if kind == "sram" else "cells" for row, kind in assignment.values()}
    for group, label in (("cells", "standard-cell"), ("macro", "SRAM")):
        for position, figure in enumerate(("internal", "switching", "leakage", "total")):
            summed = sum(values[position] for row, values in rows.items() if kinds[row] == group)
            if abs(summed - groups[group][position]) > rounding[group][position]:
                fail(f"{source}: the {label} rows' {figure} power adds up to {summed * 1e3:.6f} mW, "
                     f"the groups give {groups[group][position] * 1e3:.6f} mW")
    return rows


# CELLS BY UNIT
# The rows of a netlist alone, with their cell counts, as the power report
# finds them.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rules", required=True)
    args = parser.parse_args()

    rules = read_rules(args.rules)
    cells, nets = read_netlist(args.netlist)
    assignment, waves = assign(cells, nets, rules)
    counts = Counter(row for row, _ in assignment.values())
    connected = Counter(row for row, kind in assignment.values() if kind == "connection")
    print(f"{'row':<26}{'cells':>7}{'named':>7}")
    for row in dict.fromkeys(row for row, _, _, _ in rules):
        if row in counts:
            print(f"{row:<26}{counts[row]:>7}{counts[row] - connected[row]:>7}")
    print(f"POWER UNITS: {len(assignment)} cells in {len(counts)} rows, {sum(connected.values())} by connection "
          f"in {waves[0]} and {waves[1]} waves")


if __name__ == "__main__":
    main()
