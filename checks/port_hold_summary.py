#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

GROUPS = ("cin", "res", "ahb", "scan_in", "other")
LABELS = {"cin": "cin_*", "res": "res_* inputs", "ahb": "ahb_*, hresetn", "scan_in": "scan_in*",
          "other": "others (scan_en, rst_n)", "cout": "cout_* (output side)"}


def fail(message):
    print(f"PORT HOLD FAIL: {message}")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    absent = [column for column in columns if column not in rows[0]]
    if absent:
        fail(f"{path} lacks the columns {absent}")
    return rows


def group_of(port):
    for prefix, group in (("cin_", "cin"), ("cout_", "cout"), ("res_", "res"), ("ahb_", "ahb"),
                          ("hresetn", "ahb"), ("scan_in", "scan_in")):
        if port.startswith(prefix):
            return group
    return "other"


# COUNTS
def count(args):
    buffers = read_table(args.buffers, ["buffer", "master", "port", "group", "rule"])
    hold = read_table(args.hold_table, ["buffer", "class", "driver"])

    # The hold report names a port as the driver of exactly the buffers that
    # follow a port through buffers alone, and its port class adds the
    # buffers that feed an output port.
    by_port = {row["buffer"] for row in buffers if row["rule"] == "port"}
    output = {row["buffer"] for row in buffers if row["rule"] == "output"}
    reported = {row["buffer"] for row in hold if "/" not in row["driver"]}
    port_class = {row["buffer"] for row in hold if row["class"] == "ports"}
    problems = []
    if by_port != reported:
        problems.append(f"{len(by_port ^ reported)} buffers differ from the hold report's port drivers, "
                        f"e.g. {sorted(by_port ^ reported)[:3]}")
    ports_here = {row["buffer"] for row in buffers if row["rule"] == "port" and row["group"] != "scan_in"} | output
    if ports_here != port_class:
        problems.append(f"the port class of the hold report has {len(port_class)} buffers, "
                        f"this table {len(ports_here)}")
    for problem in problems:
        print("  " + problem)
    if problems:
        fail(f"the buffer table disagrees with the hold report {args.hold_table}")

    print(f"{'group':26} {'ports':>5} {'hold buffers':>12} {'BUFx2':>6} {'BUFx4':>6} {'per port':>9} {'behind logic':>12}")
    for group in GROUPS + ("cout",):
        rule = "output" if group == "cout" else "port"
        rows = [row for row in buffers if row["rule"] == rule and row["group"] == group]
        cone = [row for row in buffers if row["rule"] == "cone" and group in row["group"].split("+")]
        ports = {row["port"] for row in rows}
        masters = [row["master"].split("_")[0] for row in rows]
        spread = "-"
        if ports:
            counts = [sum(row["port"] == port for row in rows) for port in ports]
            spread = f"{min(counts)} to {max(counts)}"
        print(f"{LABELS[group]:26} {len(ports):5} {len(rows):12} {masters.count('BUFx2'):6} {masters.count('BUFx4'):6} "
              f"{spread:>9} {len(cone):12}")
    classes = {}
    for row in hold:
        classes[row["class"]] = classes.get(row["class"], 0) + 1
    print(f"hold report classes: " + ", ".join(f"{name} {number}" for name, number in classes.items())
          + f"; ports = {len(port_class & by_port)} input side + {len(port_class & output)} output side")


# SLACKS
def own_slacks(paths):
    slacks = {}
    for path in paths:
        for row in read_table(path, ["variant", "mode", "port", "slack_ps", "buffer_share_ps", "start_ps", "required_ps"]):
            if row["slack_ps"] == "none":
                continue
            try:
                slack, share = float(row["slack_ps"]), float(row["buffer_share_ps"])
            except ValueError:
                fail(f"{path}: unreadable row {row}")
            slacks[(row["variant"], row["mode"], row["port"])] = (slack, share, row["endpoint"],
                                                                  int(row["port_buffers"]), float(row["cone_ps"]),
                                                                  float(row["required_ps"]) - float(row["start_ps"]))
    return slacks


def pair_slacks(path, offset):
    slacks = {}
    for row in read_table(path, ["offset_ps", "check", "bit", "slack_ps"]):
        if row["check"] != "hold" or float(row["offset_ps"]) != offset:
            continue
        if row["slack_ps"] == "none":
            fail(f"{path}: no hold path through {row['bit']}")
        slacks["cin_" + row["bit"][len("cout_"):]] = float(row["slack_ps"])
    if not slacks:
        fail(f"{path} has no hold path at {offset:+g} ps")
    return slacks


def report(args):
    buffers = read_table(args.buffers, ["buffer", "port", "group", "rule"])
    buffered = {row["port"] for row in buffers if row["rule"] == "port"}
    own = own_slacks(args.own)
    modes = sorted({key[1] for key in own})
    pair = {variant: pair_slacks(path, args.late_ps) for variant, path in (("release", args.pair_release),
                                                                          ("bypassed", args.pair_bypassed))}

    # CONSISTENCY
    # A bypass must leave the ports without buffers as they were, and take
    # time off every port with buffers.
    problems = []
    ports = sorted({key[2] for key in own})
    for mode in modes:
        for port in ports:
            release, bypassed = own.get(("release", mode, port)), own.get(("bypassed", mode, port))
            if (release is None) != (bypassed is None):
                problems.append(f"{mode} {port}: timed in one variant only")
            elif release and port not in buffered and abs(release[0] - bypassed[0]) > 0.01:
                problems.append(f"{mode} {port}: no port buffers, yet {release[0]:.2f} ps became {bypassed[0]:.2f} ps")
            elif release and port in buffered and (bypassed[0] >= release[0] or bypassed[3] != 0):
                problems.append(f"{mode} {port}: the bypass left {release[0]:.2f} ps at {bypassed[0]:.2f} ps")
    missing = sorted(port for port in buffered if not any(("release", mode, port) in own for mode in modes))
    if missing:
        problems.append(f"ports with hold buffers but no hold path: {missing[:3]}")
    if set(pair["release"]) != set(pair["bypassed"]):
        problems.append("the two pair runs time different seam bits")
    for port in pair["release"]:
        if port not in buffered and abs(pair["release"][port] - pair["bypassed"].get(port, 0.0)) > 0.01:
            problems.append(f"pair {port}: no port buffers, yet its slack changed")
    for problem in problems[:8]:
        print("  " + problem)
    if problems:
        fail(f"{len(problems)} inconsistencies between the release and the bypassed copy")

    # GROUPS
    rows = []
    for group in GROUPS:
        members = [port for port in ports if group_of(port) == group]
        timed = [(mode, port) for mode in modes for port in members if ("release", mode, port) in own]
        count = sum(1 for row in buffers if row["rule"] == "port" and row["group"] == group)
        if not timed:
            rows.append((group, count, None))
            continue

        def worst(variant, value):
            return min(((value(own[(variant, mode, port)]), port, mode) for mode, port in timed))

        with_buffers = worst("release", lambda entry: entry[0])
        without = worst("bypassed", lambda entry: entry[0])
        subtracted = worst("release", lambda entry: entry[0] - entry[1])
        in_pair = [port for port in members if port in pair["release"]]
        pair_with = min((pair["release"][port], port) for port in in_pair) if in_pair else None
        pair_without = min((pair["bypassed"][port], port) for port in in_pair) if in_pair else None
        pair_subtracted = None
        if in_pair:
            share = {port: max(own[("release", mode, port)][1] for mode in modes if ("release", mode, port) in own)
                     for port in in_pair}
            pair_subtracted = min((pair["release"][port] - share[port], port) for port in in_pair)
        needed = args.margin_ps - min(without[0], subtracted[0])
        rows.append((group, count, dict(with_buffers=with_buffers, without=without, subtracted=subtracted,
                                        pair_with=pair_with, pair_without=pair_without,
                                        pair_subtracted=pair_subtracted, needed=needed)))

    def cell(entry):
        return "-" if entry is None else f"{entry[0]:+.1f} {entry[1]}"

    print(f"Hold slack at FF (ps, worst port of each group). Own budget: the constraints' minimum input delay of 0 "
          f"at the mean clock arrival, modes {', '.join(modes)}. Pair: the flat model of two abutted copies with "
          f"the east copy's clk {args.late_ps:+g} ps late.")
    print(f"{'group':24} {'buffers':>7}  {'own, with':22} {'own, bypassed':22} {'own, subtracted':22} "
          f"{'pair, with':22} {'pair, bypassed':22} {'pair, subtracted':22}")
    for group, count, figures in rows:
        if figures is None:
            print(f"{LABELS[group]:24} {count:7}  no hold path from these inputs")
            continue
        print(f"{LABELS[group]:24} {count:7}  {cell(figures['with_buffers']):22} {cell(figures['without']):22} "
              f"{cell(figures['subtracted']):22} {cell(figures['pair_with']):22} {cell(figures['pair_without']):22} "
              f"{cell(figures['pair_subtracted']):22}")
    print()
    print(f"Smallest minimum input delay at the mean clock arrival for which the paths without their port hold "
          f"buffers keep {args.margin_ps:g} ps of hold slack at FF (the lower of the bypassed and subtracted slacks):")
    for group, count, figures in rows:
        if figures is None:
            continue
        needed = figures["needed"]
        note = "" if needed > 0 else " (met at the present budget of 0)"
        print(f"  {LABELS[group]:24} {needed:+7.1f} ps, {max(0, math.ceil(needed)):3d} ps to ask for{note}")
    cin = dict((group, figures) for group, count, figures in rows)["cin"]
    if cin and cin["pair_without"]:
        lateness = args.late_ps + min(cin["pair_without"][0], cin["pair_subtracted"][0]) - args.margin_ps
        print(f"  Without the cin_* buffers two abutted copies keep {args.margin_ps:g} ps of hold with the east "
              f"copy's clk up to {lateness:.1f} ps late.")
    print()
    print("Delay that the worst path of each group needs from the port to its register (required time less the "
          "arrival at the port), and what it has without port hold buffers:")
    for group, count, figures in rows:
        if figures is None:
            continue
        key = min((key for key in own if key[0] == "bypassed" and group_of(key[2]) == group),
                  key=lambda key: own[key][0])
        need, slack = own[key][5], own[key][0]
        print(f"  {LABELS[group]:24} {key[2]} ({key[1]}) needs {need:5.1f} ps and has {need + slack:5.1f} ps "
              f"without its buffers")
    for row in (row for row in buffers if row["rule"] == "cone"):
        hits = sorted({(port, entry[4], entry[0]) for (variant, mode, port), entry in own.items()
                       if variant == "release" and entry[4] > 0 and port in row["port"].split("+")})
        if hits:
            for port, delay, slack in hits:
                print(f"  {row['buffer']} lies behind logic on the worst hold path of {port} and is counted as "
                      f"functional, so it stays; its {delay:.1f} ps taken out would leave {slack - delay:+.1f} ps.")
        else:
            print(f"  {row['buffer']} lies behind logic of {row['group']} inputs on no worst path, and stays.")
    print(f"PORT HOLD WRITTEN: {len(buffered)} inputs with port hold buffers, {len(pair['release'])} seam bits")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    counting = commands.add_parser("count")
    counting.add_argument("--buffers", required=True)
    counting.add_argument("--hold-table", required=True)
    reporting = commands.add_parser("report")
    reporting.add_argument("--buffers", required=True)
    reporting.add_argument("--own", nargs="+", required=True)
    reporting.add_argument("--pair-release", required=True)
    reporting.add_argument("--pair-bypassed", required=True)
    reporting.add_argument("--late-ps", type=float, required=True)
    reporting.add_argument("--margin-ps", type=float, required=True)
    args = parser.parse_args()
    count(args) if args.command == "count" else report(args)


if __name__ == "__main__":
    main()
