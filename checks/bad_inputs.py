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


# One clock gate, by the name of its gate cell's owner, held open or
# renamed.
def open_gate(args):
    text = Path(args.netlist).read_text()
    start, end = instance_block(text, args.gate + ".u_icg")
    block, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b1)", text[start:end])
    if count != 1:
        fail(f"{args.gate} has no enable pin")
    Path(args.out).write_text(text[:start] + block + text[end:])
    print(f"{args.gate} held open")


def rename_gate(args):
    text = Path(args.netlist).read_text()
    name = "\\" + args.gate + ".u_icg "
    start, _ = instance_block(text, args.gate + ".u_icg")
    if not text.startswith(name, start):
        fail(f"{args.gate} is not an escaped name")
    Path(args.out).write_text(text[:start] + "\\" + args.gate + ".u_icg_renamed " + text[start + len(name):])
    print(f"{args.gate} renamed")


# One clock gate clocked from another gate's output, held open or through an
# inverter. An open gate that is there already keeps its clock and only loses
# its enable. The inverted clock rises on the falling edges of clk.
def nest_gate(args):
    text = Path(args.netlist).read_text()
    start, end = instance_block(text, args.below + ".u_icg")
    output = re.search(r"\.GCLK\(([^)]*)\)", text[start:end])
    if not output:
        fail(f"{args.below} has no GCLK pin")
    start, end = instance_block(text, args.gate + ".u_icg")
    clock = re.search(r"\.CLK\(([^)]*)\)", text[start:end])
    if not clock:
        fail(f"{args.gate} has no clock pin")
    block = text[start:end]
    line = text.rfind("\n", 0, start) + 1
    if args.command == "nest-inverted":
        block = re.sub(r"\.CLK\([^)]*\)", ".CLK(inverted_clock)", block)
        inverter = ("  wire inverted_clock;\n"
                    f"  INVx1_ASAP7_75t_R clock_inverter (.A({output.group(1)}), .Y(inverted_clock));\n")
        Path(args.out).write_text(text[:line] + inverter + text[line:start] + block + text[end:])
        print(f"{args.gate} clocked from {args.below} through an inverter")
        return
    block, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b1)", block)
    if count != 1:
        fail(f"{args.gate} has no enable pin")
    moved = clock.group(1).strip() != output.group(1).strip()
    block = re.sub(r"\.CLK\([^)]*\)", lambda match: f".CLK({output.group(1)})", block)
    Path(args.out).write_text(text[:start] + block + text[end:])
    print(f"{args.gate} held open {'and moved ' if moved else ''}below {args.below}")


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


# The first two-input AND of synthesized logic that drives the data input of
# a flop named FLOP*, made an OR of the same drive and threshold.
def swap_gate(args):
    text = Path(args.netlist).read_text()
    data_nets = {}
    for match in re.finditer(r"^\s*SDF\w+\s+\\?(\S+)\s*\(([^;]*)\);", text, re.M):
        data = re.search(r"\.D\(([^)]*)\)", match.group(2))
        if match.group(1).startswith(args.flop) and data:
            data_nets[data.group(1).strip()] = match.group(1)
    for match in re.finditer(r"^(\s*)AND2(x\w+)\s+(_\d+_)\s*\(([^;]*)\);", text, re.M):
        output = re.search(r"\.Y\(([^)]*)\)", match.group(4))
        if output and output.group(1).strip() in data_nets:
            start = match.start(0) + len(match.group(1))
            Path(args.out).write_text(text[:start] + "OR2" + text[start + len("AND2"):])
            print(f"{match.group(3)} made OR2{match.group(2)}, before {data_nets[output.group(1).strip()]}")
            return
    fail(f"no AND2 cell drives a flop named {args.flop}*")


# One tap cell, which has no logic and which the libraries do not hold,
# written into the netlist as the layout writes every other cell.
def add_tap(args):
    text = Path(args.netlist).read_text()
    end = text.rfind("endmodule")
    if end < 0:
        fail("no module")
    Path(args.out).write_text(text[:end] + f" {args.cell} TAP_added ();\n" + text[end:])
    print(f"TAP_added ({args.cell}) written")


# The clock pin of one gate moved onto the gated clock of another, which
# puts it a level below that gate.
def move_clock(args):
    text = Path(args.netlist).read_text()
    start, end = instance_block(text, args.under)
    clock = re.search(r"\.GCLK\(\s*([^()]*?)\s*\)", text[start:end])
    if not clock:
        fail(f"{args.under} has no GCLK net")
    start, end = instance_block(text, args.gate)
    block, count = re.subn(r"\.CLK\(\s*[^()]*?\s*\)", lambda _: f".CLK({clock.group(1)})", text[start:end])
    if count != 1:
        fail(f"{args.gate} has {count} CLK pins")
    Path(args.out).write_text(text[:start] + block + text[end:])
    print(f"{args.gate} clocked from {args.under} ({clock.group(1)})")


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


# ABSTRACTS
def lef_text(args):
    text = Path(args.lef).read_text()
    blocks = [(match.group(1), match.start(), match.end())
              for match in re.finditer(r"^[ \t]*PIN (\S+)[ \t]*\n.*?^[ \t]*END \1[ \t]*\n", text, re.M | re.S)]
    if len(blocks) < 10:
        fail(f"{args.lef} has {len(blocks)} pins")
    return text, blocks


def pin_rectangles(text, block):
    rectangles = list(re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text[block[1]:block[2]]))
    if not rectangles:
        fail(f"pin {block[0]} has no RECT")
    return rectangles


def with_rectangle(text, block, rectangle, values):
    start, end = block[1] + rectangle.start(), block[1] + rectangle.end()
    rectangle = "RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in values) + " ;"
    return text[:start] + rectangle + text[end:]


def named(blocks, prefix):
    chosen = [block for block in blocks if block[0].startswith(prefix)]
    if len(chosen) < 2:
        fail(f"{len(chosen)} pins named {prefix}*")
    return chosen


def lef_write(args, text, message):
    Path(args.out).write_text(text)
    print(message)


def lef_swap(args):
    text, blocks = lef_text(args)
    first, second = named(blocks, "cin_")[:2]
    text = (text[:first[1]] + text[second[1]:second[2]] + text[first[2]:second[1]] + text[first[1]:first[2]]
            + text[second[2]:])
    lef_write(args, text, f"{first[0]} and {second[0]} swapped in the file")


def lef_exchange(args):
    text, blocks = lef_text(args)
    west = sorted(named(blocks, "cin_"), key=lambda block: float(pin_rectangles(text, block)[0].group(2)))
    first, second = west[len(west) // 2 - 1], west[len(west) // 2]
    one, two = pin_rectangles(text, first)[0], pin_rectangles(text, second)[0]
    edits = [(first, one, two), (second, two, one)]
    for block, rectangle, other in sorted(edits, key=lambda edit: -edit[0][1]):
        text = with_rectangle(text, block, rectangle, [float(value) for value in other.groups()])
    lef_write(args, text, f"{first[0]} and {second[0]} at each other's positions on the west edge")


def lef_edge(args):
    text, blocks = lef_text(args)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail("the abstract has no SIZE")
    _, height = [float(value) for value in size.groups()]
    south = named(blocks, "ahb_")
    block = south[len(south) // 2]
    rectangle = pin_rectangles(text, block)[0]
    x0, y0, x1, y1 = [float(value) for value in rectangle.groups()]
    lef_write(args, with_rectangle(text, block, rectangle, [x0, height - (y1 - y0), x1, height]),
              f"{block[0]} moved from the south edge to the north edge")


def lef_layer(args):
    text, blocks = lef_text(args)
    block = named(blocks, "cin_")[0]
    pin, count = re.subn(r"LAYER M(\d+) ;", lambda match: f"LAYER M{int(match.group(1)) + 2} ;",
                         text[block[1]:block[2]])
    if count != 1:
        fail(f"pin {block[0]} has {count} layers")
    lef_write(args, text[:block[1]] + pin + text[block[2]:], f"{block[0]} two layers up")


def lef_size_pin(args):
    text, blocks = lef_text(args)
    block = named(blocks, "res_")[0]
    rectangle = pin_rectangles(text, block)[0]
    x0, y0, x1, y1 = [float(value) for value in rectangle.groups()]
    lef_write(args, with_rectangle(text, block, rectangle, [x0, y0, x1 + (x1 - x0), y1]),
              f"{block[0]} twice as wide")


def strap_width(args):
    text, blocks = lef_text(args)
    block = next((block for block in blocks if block[0] == "VDD"), None) or fail("no pin VDD")
    rectangles = pin_rectangles(text, block)
    rectangle = rectangles[len(rectangles) // 2]
    x0, y0, x1, y1 = [float(value) for value in rectangle.groups()]
    lef_write(args, with_rectangle(text, block, rectangle, [x0 + 0.1, y0, x1 - 0.1, y1]),
              f"the VDD strap at x {x0:g} narrowed by 0.2 um about its centre")


def strap_pitch(args):
    text, blocks = lef_text(args)
    block = next((block for block in blocks if block[0] == "VSS"), None) or fail("no pin VSS")
    rectangles = pin_rectangles(text, block)
    lefts = sorted(float(rectangle.group(1)) for rectangle in rectangles)
    pitches = sorted({round(second - first, 3) for first, second in zip(lefts, lefts[1:])})
    left = lefts[0]
    if len(pitches) != 1:
        fail(f"VSS straps at pitches {pitches}")
    for rectangle in reversed(rectangles):
        x0, y0, x1, y1 = [float(value) for value in rectangle.groups()]
        rank = round((x0 - left) / pitches[0])
        moved = left + rank * (pitches[0] - 0.48)
        text = with_rectangle(text, block, rectangle, [moved, y0, moved + x1 - x0, y1])
    lef_write(args, text, f"{len(rectangles)} VSS straps at a pitch of {pitches[0] - 0.48:g} um")


def lef_cut(args):
    text, blocks = lef_text(args)
    name, start, end = blocks[len(blocks) // 2]
    lef_write(args, text[:(start + end) // 2], f"cut in pin {name}")


def lef_no_pins(args):
    text, blocks = lef_text(args)
    for _, start, end in reversed(blocks):
        text = text[:start] + text[end:]
    lef_write(args, text, f"{len(blocks)} pins taken out")



# RELEASE 2.2 VIEWS
# A copy of a build folder's views, linked, with one view changed.
BASE_VIEWS = ["synth/scu.v", "layout/results/asap7/scu/eco/6_final.def", "views/scu.lef", "views/scu.v",
              "views/scu_ss.spef", "views/scu_tt.spef", "views/scu_ff.spef", "views/scu.gds",
              "views/scu_ss.lib", "views/scu_tt.lib", "views/scu_ff.lib"]


def base_alter(args):
    build = Path(args.build).resolve()
    out = Path(args.out)
    for view in BASE_VIEWS:
        target = out / view
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.is_symlink() or target.exists():
            target.unlink()
        if view != args.view:
            target.symlink_to(build / view)
    data = bytearray((build / args.view).read_bytes())
    if args.change == "byte":
        index = data.index(b"\n", len(data) // 2) + 1
        data[index:index] = b" "
    elif args.change == "header":
        index = data.index(b"*DATE")
        data[index:index + 9] = b'*DATE "x"'
    elif args.change in ("date", "record"):
        position = 0
        while True:
            length = int.from_bytes(data[position:position + 2], "big")
            kind = data[position + 2]
            if (args.change == "date" and kind == 0x05) or (args.change == "record" and kind == 0x10 and position > 1000):
                break
            position += length
        # a year of the structure's dates, or a coordinate of a shape
        data[position + 5 if args.change == "date" else position + 7] ^= 0x08
    elif args.change.startswith("figure"):
        text = data.decode()
        found = re.search(r'values\("([0-9.]+)', text)
        if not found:
            fail("no values table in the Liberty view")
        factor = 1.005 if args.change == "figure-small" else 1.05
        value = float(found.group(1))
        changed = f"{max(value * factor, value + 1.0):.6f}" if args.change == "figure-large" else f"{value * factor:.6f}"
        text = text[:found.start(1)] + changed + text[found.end(1):]
        data = bytearray(text.encode())
    else:
        fail(f"no change {args.change}")
    (out / args.view).write_bytes(bytes(data))
    print(f"{out / args.view}: {args.change} changed")


# RENAMED VIEWS
# Each fault is made on a view that has been renamed correctly, so that the
# fault is the only difference left beside the cell name.
def view_lines(args):
    with open(args.view, newline="") as file:
        return file.read().split("\n")


def write_lines(args, lines, message):
    with open(args.out, "w", newline="") as file:
        file.write("\n".join(lines))
    print(message)


def rename_pin(args):
    lines = view_lines(args)
    pins = [index for index, line in enumerate(lines) if re.match(r"^\s*PIN \S+\s*$", line)]
    if len(pins) < 10:
        fail(f"{args.view} has {len(pins)} pins")
    start = pins[len(pins) // 2]
    name = lines[start].split()[1]
    end = next((index for index in range(start + 1, len(lines)) if lines[index].split() == ["END", name]), None)
    if end is None:
        fail(f"pin {name} has no END")
    for index in (start, end):
        lines[index] = lines[index].replace(name, f"{args.cell}_{name}")
    write_lines(args, lines, f"pin {name} renamed {args.cell}_{name}")


def rename_obstruction(args):
    lines = view_lines(args)
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        fail(f"{args.view} has no OBS")
    index = next((index for index in range(start, len(lines)) if lines[index].strip() == "LAYER M1 ;"), None)
    if index is None:
        fail("the obstruction has no M1 layer")
    lines[index] = lines[index].replace("M1", "M2")
    write_lines(args, lines, f"obstruction layer M1 at line {index + 1} named M2")


# The master of the first SRAM instance gets the cell name as a prefix, as a
# renaming of every module of the netlist would give it.
def rename_submodule(args):
    lines = view_lines(args)
    index = next((index for index, line in enumerate(lines) if re.match(r"^\s*fakeram\w*\s", line)), None)
    if index is None:
        fail(f"{args.view} instantiates no SRAM")
    master = lines[index].split()[0]
    lines[index] = lines[index].replace(master, f"{args.cell}_{master}", 1)
    write_lines(args, lines, f"line {index + 1}: master {master} renamed {args.cell}_{master}")


def library_without_corner(args):
    lines = view_lines(args)
    pattern = re.compile(r"^(library \()" + re.escape(args.cell) + r"_[a-z]+(\).*)$")
    index = next((index for index, line in enumerate(lines) if pattern.match(line)), None)
    if index is None:
        fail(f"{args.view} has no library {args.cell}_<corner>")
    lines[index] = pattern.sub(r"\g<1>" + args.cell + r"\2", lines[index])
    write_lines(args, lines, f"line {index + 1}: {lines[index]}")


def gds_records(data):
    position = 0
    while position < len(data):
        length, kind = int.from_bytes(data[position:position + 2], "big"), data[position + 2]
        if length < 4:
            fail(f"a record of {length} bytes at byte {position}")
        yield position, length, kind
        position += length
        if kind == 0x04:
            return


def gds_name(data, position, length):
    return data[position + 4:position + length].rstrip(b"\0").decode("ascii")


def gds_name_record(kind, name):
    raw = name.encode("ascii")
    raw += b"\0" * (len(raw) % 2)
    return (len(raw) + 4).to_bytes(2, "big") + bytes([kind, 0x06]) + raw


def gds_edit(args, edits, message):
    data = Path(args.view).read_bytes()
    with open(args.out, "wb") as file:
        start = 0
        for position, length, record in sorted(edits):
            file.write(data[start:position])
            file.write(record)
            start = position + length
        file.write(data[start:])
    print(message)


# A cell structure renamed with the cell name as a prefix, its references
# with it, so the layout stays whole.
def gds_rename_structure(args):
    data = Path(args.view).read_bytes()
    name = None
    edits = []
    previous = None
    for position, length, kind in gds_records(data):
        if kind == 0x06 and previous == 0x05 and name is None and gds_name(data, position, length) != args.cell:
            name = gds_name(data, position, length)
            edits.append((position, length, gds_name_record(0x06, f"{args.cell}_{name}")))
        elif kind == 0x12 and name is not None and gds_name(data, position, length) == name:
            edits.append((position, length, gds_name_record(0x12, f"{args.cell}_{name}")))
        previous = kind
    if name is None:
        fail(f"{args.view} has no structure beside {args.cell}")
    gds_edit(args, edits, f"structure {name} and {len(edits) - 1} references renamed {args.cell}_{name}")


# The modification year of the middle structure's BGNSTR one later, as a
# writer that stamps new dates would leave it.
def gds_date(args):
    data = Path(args.view).read_bytes()
    starts = [(position, length) for position, length, kind in gds_records(data) if kind == 0x05]
    if not starts:
        fail(f"{args.view} has no structures")
    position, length = starts[len(starts) // 2]
    record = bytearray(data[position:position + length])
    year = int.from_bytes(record[4:6], "big")
    record[4:6] = (year + 1).to_bytes(2, "big")
    gds_edit(args, [(position, length, bytes(record))],
             f"BGNSTR {len(starts) // 2 + 1} of {len(starts)} modified in {year + 1} against {year}")


def gds_cut(args):
    data = Path(args.view).read_bytes()
    Path(args.out).write_bytes(data[:len(data) // 2 + 1])
    print(f"cut to {len(data) // 2 + 1} of {len(data)} bytes")


# FLOORPLANS
def def_component(text, macro):
    matches = list(re.finditer(rf"^(\s*- \S*{re.escape(macro)} \S+ \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)$",
                               text, re.M))
    if len(matches) != 1:
        fail(f"{len(matches)} placed components named *{macro}")
    return matches[0]


# A macro turned about its vertical axis, so its pins face the other way.
def def_turn(args):
    text = Path(args.def_file).read_text()
    found = def_component(text, args.macro)
    turned = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}.get(found.group(5)) or fail(f"orientation {found.group(5)}")
    line = found.group(1) + found.group(2) + " " + found.group(3) + found.group(4) + turned + found.group(6)
    Path(args.out).write_text(text[:found.start()] + line + text[found.end():])
    print(f"{args.macro} turned from {found.group(5)} to {turned}")


# A macro moved north by the given distance in database units.
def def_move(args):
    text = Path(args.def_file).read_text()
    found = def_component(text, args.macro)
    y = int(found.group(3)) + args.north
    line = found.group(1) + found.group(2) + " " + str(y) + found.group(4) + found.group(5) + found.group(6)
    Path(args.out).write_text(text[:found.start()] + line + text[found.end():])
    print(f"{args.macro} moved from y {found.group(3)} to {y}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in [("drop-flop", drop_flop), ("move-flop", move_flop), ("cut-chain", cut_chain),
                           ("hold-flop", hold_flop), ("open-gates", open_gates), ("open-gate", open_gate),
                           ("rename-gate", rename_gate), ("nest-gate", nest_gate),
                           ("nest-inverted", nest_gate), ("rtl-reset", rtl_reset),
                           ("loose-cell", loose_cell), ("swap-gate", swap_gate), ("add-tap", add_tap), ("move-clock", move_clock),
                           ("raise-cell", raise_cell), ("raise-total", raise_total),
                           ("cut-line", cut_line), ("drop-cell", drop_cell),
                           ("lef-swap", lef_swap), ("lef-exchange", lef_exchange), ("lef-edge", lef_edge),
                           ("lef-layer", lef_layer), ("lef-size", lef_size_pin), ("strap-width", strap_width),
                           ("strap-pitch", strap_pitch), ("lef-cut", lef_cut), ("lef-no-pins", lef_no_pins),
                           ("base-alter", base_alter),
                           ("rename-pin", rename_pin), ("rename-obstruction", rename_obstruction),
                           ("rename-submodule", rename_submodule), ("library-without-corner", library_without_corner),
                           ("gds-rename-structure", gds_rename_structure), ("gds-date", gds_date),
                           ("gds-cut", gds_cut),
                           ("def-turn", def_turn), ("def-move", def_move)]:
        command = commands.add_parser(name)
        command.set_defaults(function=function)
        command.add_argument("--out", required=True)
        if name in ("drop-flop", "move-flop", "cut-chain"):
            command.add_argument("--chains", required=True)
        if name in ("def-turn", "def-move"):
            command.add_argument("--def", dest="def_file", required=True)
            command.add_argument("--macro", required=True, help="end of the macro's instance name")
        if name == "def-move":
            command.add_argument("--north", required=True, type=int, help="database units")
        if name in ("cut-chain", "hold-flop", "open-gates", "open-gate", "rename-gate", "nest-gate", "nest-inverted",
                    "loose-cell", "swap-gate", "add-tap", "move-clock"):
            command.add_argument("--netlist", required=True)
        if name in ("open-gate", "rename-gate", "nest-gate", "nest-inverted"):
            command.add_argument("--gate", required=True, help="hierarchical name of the scu_clock_gate")
        if name in ("nest-gate", "nest-inverted"):
            command.add_argument("--below", required=True, help="the gate whose output clocks it")
        if name in ("hold-flop", "swap-gate"):
            command.add_argument("--flop", required=True, help="start of the instance name")
        if name == "move-clock":
            command.add_argument("--gate", required=True, help="instance name of the clock gate cell to move")
            command.add_argument("--under", required=True, help="instance name of the clock gate cell above it")
        if name == "add-tap":
            command.add_argument("--cell", required=True, help="tap cell master")
        if name == "rtl-reset":
            command.add_argument("--rtl", required=True)
        if name in ("raise-cell", "raise-total", "cut-line", "drop-cell"):
            command.add_argument("--cells", required=True, help="report by cell of one window")
        if name.startswith(("lef-", "strap-")):
            command.add_argument("--lef", required=True, help="the abstract")
        if name == "base-alter":
            command.add_argument("--build", required=True, help="the build folder of scu")
            command.add_argument("--view", required=True, choices=BASE_VIEWS)
            command.add_argument("--change", required=True,
                                 choices=["byte", "header", "date", "record", "figure-small", "figure-large"])
        if name.startswith(("rename-", "library-", "gds-")) and name != "rename-gate":
            command.add_argument("--view", required=True, help="a view renamed to the cell name")
        if (name.startswith(("rename-", "library-")) and name != "rename-gate") or name == "gds-rename-structure":
            command.add_argument("--cell", required=True, help="the new cell name")
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
