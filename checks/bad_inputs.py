#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"bad input not made: {message}")


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    return lines[0], [line.split("\t") for line in lines[1:] if line.strip()]


def write_chains(path, header, rows):
    position = {}
    text = [header]
    for row in rows:
        chain = row[0]
        text.append("\t".join([chain, str(position.get(chain, 0)), row[2], row[3]]))
        position[chain] = position.get(chain, 0) + 1
    Path(path).write_text("\n".join(text) + "\n")


def instance_block(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        start = text.find(" " + name + " ")
    if start < 0:
        fail(f"no instance {name}")
    return start, text.index(";", start)


# CHAIN ORDER
# One flop of chain 2 left out, so the order no longer lists the netlist.
def drop_flop(args):
    header, rows = read_chains(args.chains)
    chain = [row for row in rows if row[0] == "2"]
    rows.remove(chain[len(chain) // 2])
    write_chains(args.out, header, rows)


# The last flop of chain 1 listed at the end of chain 0, so both lengths are
# off by one while every flop is still listed.
def move_flop(args):
    header, rows = read_chains(args.chains)
    last = [row for row in rows if row[0] == "1"][-1]
    rows.remove(last)
    first_chain = [index for index, row in enumerate(rows) if row[0] == "0"]
    rows.insert(first_chain[-1] + 1, ["0", "0", last[2], last[3]])
    write_chains(args.out, header, rows)


# NETLISTS
# The scan input of the middle flop of chain 3 tied low.
def cut_chain(args):
    _, rows = read_chains(args.chains)
    chain = [row for row in rows if row[0] == "3"]
    name = chain[len(chain) // 2][3].replace("\\", "")
    text = Path(args.netlist).read_text()
    start, end = instance_block(text, name)
    block, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        fail(f"{name} has no SI pin")
    Path(args.out).write_text(text[:start] + block + text[end:])
    print(f"cut before {name}")


# A flop whose data input takes its own output, so it keeps its start value
# through the reset.
def hold_flop(args):
    text = Path(args.netlist).read_text()
    matches = [match.group(1) for match in re.finditer(r"^\s*SDF\w+\s+\\?(\S+)\s", text, re.M)
               if match.group(1).startswith(args.flop)]
    if len(matches) != 1:
        fail(f"{len(matches)} flops named {args.flop}*")
    start, end = instance_block(text, matches[0])
    output = re.search(r"\.QN\(([^)]*)\)", text[start:end])
    block, count = re.subn(r"\.D\([^)]*\)", f".D({output.group(1)})", text[start:end])
    if count != 1:
        fail(f"{matches[0]} has no D pin")
    Path(args.out).write_text(text[:start] + block + text[end:])
    print(f"{matches[0]} holds its state")


# Every clock gate of the netlist held open.
def open_gates(args):
    text, count = re.subn(r"(ICG\w+\s+\S+\s*\(\s*\.ENA\()[^)]*\)", r"\g<1>1'b1)", Path(args.netlist).read_text())
    if count == 0:
        fail("no clock gate found")
    Path(args.out).write_text(text)
    print(f"{count} clock gates held open")


# The first cell of synthesized logic with every pin tied low, so that it
# has no connected cell at all.
def loose_cell(args):
    text = Path(args.netlist).read_text()
    match = re.search(r"^\s*\w+\s+(_\d+_)\s*\(", text, re.M)
    if not match:
        fail("no cell of synthesized logic")
    start, end = instance_block(text, match.group(1))
    block = re.sub(r"(\.\w+)\([^)]*\)", r"\1(1'b0)", text[start:end])
    Path(args.out).write_text(text[:start] + block + text[end:])
    print(f"{match.group(1)} connects to nothing")


# CELL POWER LISTS
# The report by cell of one window, with its first cell of synthesized
# logic at ten times its power, with its total alone raised, with a line cut
# short, or with a cell left out.
def cell_lines(args):
    lines = Path(args.cells).read_text().splitlines()
    logic = [number for number, line in enumerate(lines) if re.search(r" _\d+_$", line)]
    if len(lines) < 20 or not logic:
        fail(f"{args.cells} is no report by cell")
    return lines, logic[0]


def raise_cell(args):
    lines, number = cell_lines(args)
    fields = lines[number].split()
    lines[number] = " " + " ".join(f"{10 * float(value):.6e}" for value in fields[:4]) + " " + fields[4]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{fields[4]} at ten times its power")


def raise_total(args):
    lines, number = cell_lines(args)
    fields = lines[number].split()
    fields[3] = f"{2 * float(fields[3]):.6e}"
    lines[number] = " " + " ".join(fields)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{fields[4]} at twice its total")


def cut_line(args):
    lines, number = cell_lines(args)
    lines[number] = lines[number][:30]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"line {number + 1} cut to 30 characters")


def drop_cell(args):
    lines, number = cell_lines(args)
    name = lines.pop(number).split()[4]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{name} left out")


# RTL
# A copy of the RTL with the reset of res_valid taken out.
def rtl_reset(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in Path(args.rtl).glob("*.sv"):
        shutil.copy(source, out / source.name)
    target = out / "scu_requant.sv"
    text, count = re.subn(r"    if \(rst\)\n      res_valid <= 1'b0;\n    else if \(pop\)", "    if (pop)",
                          target.read_text())
    if count != 1:
        fail("the reset of res_valid was not found")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in [("drop-flop", drop_flop), ("move-flop", move_flop), ("cut-chain", cut_chain),
                           ("hold-flop", hold_flop), ("open-gates", open_gates), ("rtl-reset", rtl_reset),
                           ("loose-cell", loose_cell), ("raise-cell", raise_cell), ("raise-total", raise_total),
                           ("cut-line", cut_line),
                           ("drop-cell", drop_cell)]:
        command = commands.add_parser(name)
        command.set_defaults(function=function)
        command.add_argument("--out", required=True)
        if name in ("drop-flop", "move-flop", "cut-chain"):
            command.add_argument("--chains", required=True)
        if name in ("cut-chain", "hold-flop", "open-gates", "loose-cell"):
            command.add_argument("--netlist", required=True)
        if name == "hold-flop":
            command.add_argument("--flop", required=True, help="start of the instance name")
        if name == "rtl-reset":
            command.add_argument("--rtl", required=True)
        if name in ("raise-cell", "raise-total", "cut-line", "drop-cell"):
            command.add_argument("--cells", required=True, help="report by cell of one window")
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
