#!/usr/bin/env python3
import argparse
import re
import struct
import sys
from pathlib import Path

# Each view by the ending that follows the cell name in its file name
VIEWS = [
    (".gds", "gds"),
    (".lef", "lef"),
    ("_ss.lib", "liberty"),
    ("_tt.lib", "liberty"),
    ("_ff.lib", "liberty"),
    (".v", "verilog"),
    ("_ss.spef", "spef"),
    ("_tt.spef", "spef"),
    ("_ff.spef", "spef"),
    (".sdc", "sdc"),
    ("_power.rpt", "power"),
]


def fail(message):
    print(f"RENAME FAIL: {message}")
    sys.exit(1)


# TEXT VIEWS
# Each function takes the lines and returns the numbers of the lines that it
# changed. A name is replaced only where the format puts the cell name, and
# only where it is the old name exactly.
def rename_lef(lines, old, new):
    changed = []
    macro = None
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            if macro == old:
                lines[number] = line.replace(f"MACRO {old}", f"MACRO {new}", 1)
                changed.append(number)
        elif macro is None:
            continue
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        elif words[0] == "FOREIGN" and pin is None and len(words) >= 2 and words[1] == old and macro == old:
            lines[number] = line.replace(f"FOREIGN {old}", f"FOREIGN {new}", 1)
            changed.append(number)
        elif words[0] == "END" and len(words) == 2:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro:
                if macro == old:
                    lines[number] = line.replace(f"END {old}", f"END {new}", 1)
                    changed.append(number)
                macro = None
    return changed, 3


def rename_liberty(lines, old, new, corner):
    changed = []
    library = re.compile(r'^(\s*library\s*\(\s*"?)' + re.escape(f"{old}_{corner}") + r'("?\s*\)\s*\{\s*)$')
    cell = re.compile(r'^(\s*cell\s*\(\s*"?)' + re.escape(old) + r'("?\s*\)\s*\{\s*)$')
    for number, line in enumerate(lines):
        match = library.match(line)
        if match:
            lines[number] = f"{match.group(1)}{new}_{corner}{match.group(2)}"
            changed.append(number)
            continue
        match = cell.match(line)
        if match:
            lines[number] = f"{match.group(1)}{new}{match.group(2)}"
            changed.append(number)
    return changed, 2


def rename_verilog(lines, old, new):
    changed = []
    declaration = re.compile(r"^(\s*module\s+)" + re.escape(old) + r"(\s*[(;#].*|\s*)$")
    instance = re.compile(r"^\s*" + re.escape(old) + r"\s+[\\\w]")
    for number, line in enumerate(lines):
        match = declaration.match(line)
        if match:
            lines[number] = f"{match.group(1)}{new}{match.group(2)}"
            changed.append(number)
        elif instance.match(line):
            fail(f"line {number + 1} instantiates {old} inside the netlist")
    return changed, 1


def rename_spef(lines, old, new):
    pattern = re.compile(r'^(\*DESIGN\s+")' + re.escape(old) + r'(".*)$')
    for number, line in enumerate(lines):
        if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
            break
        match = pattern.match(line)
        if match:
            lines[number] = f"{match.group(1)}{new}{match.group(2)}"
            return [number], 1
    return [], 1


def rename_sdc(lines, old, new):
    changed = []
    pattern = re.compile(r"^(\s*current_design\s+)" + re.escape(old) + r"(\s*)$")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[number] = f"{match.group(1)}{new}{match.group(2)}"
            changed.append(number)
    return changed, None


# The report's title names the macro, and its underline follows the
# title's length.
def rename_power(lines, old, new):
    title = "Power of the routed macro "
    if len(lines) < 2 or lines[0] != title + old or lines[1] != "=" * len(lines[0]):
        return [], 2
    lines[0] = title + new
    lines[1] = "=" * len(lines[0])
    return [0, 1], 2


def rename_text(source, target, kind, corner, old, new):
    try:
        with open(source, newline="") as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{source} cannot be read: {error}")
    lines = text.split("\n")
    if kind == "lef":
        changed, expected = rename_lef(lines, old, new)
    elif kind == "liberty":
        changed, expected = rename_liberty(lines, old, new, corner)
    elif kind == "verilog":
        changed, expected = rename_verilog(lines, old, new)
    elif kind == "spef":
        changed, expected = rename_spef(lines, old, new)
    elif kind == "sdc":
        changed, expected = rename_sdc(lines, old, new)
    else:
        changed, expected = rename_power(lines, old, new)
    if not changed or (expected is not None and len(changed) != expected):
        fail(f"{source}: {len(changed)} cell names of {old} found, {expected or 'one or more'} expected")
    with open(target, "w", newline="") as file:
        file.write("\n".join(lines))
    label = "lines" if len(changed) > 1 else "line"
    return f"{label} {', '.join(str(number + 1) for number in changed)}"


# GDS
# Records are copied as bytes, so the dates of BGNLIB and every BGNSTR stay
# those of the built file. Only the STRNAME record of the top structure is
# written anew.
HEADER, BGNSTR, STRNAME, ENDSTR, SNAME, ENDLIB = 0x00, 0x05, 0x06, 0x07, 0x12, 0x04


def gds_records(data, path):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path} cannot be read: a record header is cut at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"{path} cannot be read: record of {length} bytes at byte {position}")
        yield position, length, kind
        position += length
        if kind == ENDLIB:
            return
    fail(f"{path} cannot be read: no ENDLIB")


def gds_string(value):
    raw = value.encode("ascii")
    if len(raw) % 2:
        raw += b"\0"
    return struct.pack(">HBB", len(raw) + 4, STRNAME, 0x06) + raw


def rename_gds(source, target, old, new):
    try:
        data = source.read_bytes()
    except OSError as error:
        fail(f"{source} cannot be read: {error}")
    if data[2:3] != bytes([HEADER]):
        fail(f"{source} cannot be read: it does not begin with a HEADER record")

    names = {}
    referenced = set()
    previous = None
    for position, length, kind in gds_records(data, source):
        if kind == STRNAME and previous == BGNSTR:
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii")
            if name in names:
                fail(f"{source}: structure {name} is defined twice")
            names[name] = (position, length)
        elif kind == SNAME:
            referenced.add(data[position + 4:position + length].rstrip(b"\0").decode("ascii"))
        previous = kind

    tops = sorted(set(names) - referenced)
    if tops != [old]:
        fail(f"{source}: the top structures are {', '.join(tops) or 'none'}, not {old} alone")
    if new in names:
        fail(f"{source}: a structure {new} exists already")
    position, length = names[old]
    with open(target, "wb") as file:
        file.write(data[:position])
        file.write(gds_string(new))
        file.write(data[position + length:])
    return f"{len(names)} structures, the top one renamed at byte {position}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="cell name of the built views")
    parser.add_argument("--new", required=True, help="cell name of the hand-off")
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.old == args.new:
        fail(f"the cell keeps its name {args.old}")
    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for ending, kind in VIEWS:
        source = views / f"{args.old}{ending}"
        target = out / f"{args.new}{ending}"
        if not source.is_file():
            fail(f"{source} is missing")
        if kind == "gds":
            where = rename_gds(source, target, args.old, args.new)
        else:
            corner = ending[1:3] if kind == "liberty" else None
            where = rename_text(source, target, kind, corner, args.old, args.new)
        print(f"{source.name} -> {target.name}: {where}")


if __name__ == "__main__":
    main()
