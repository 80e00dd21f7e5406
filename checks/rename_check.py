#!/usr/bin/env python3
import argparse
import re
import struct
from itertools import zip_longest
from pathlib import Path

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


class Mismatch(Exception):
    pass


def shown(line, width=100):
    line = line.rstrip("\r")
    return "'" + (line if len(line) <= width else line[:width] + "...") + "'"


# NAME POSITIONS
# Each finder reads the built view and returns, by line index, the column
# of the cell name and the name that the renamed view must carry there. Only
# a name equal to the built cell name counts.
def lef_positions(lines, old, new, corner):
    positions = {}
    macro = None
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            if macro == old:
                positions[index] = (line.index(old, line.index("MACRO") + 5), old, new)
        elif macro is None:
            continue
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        elif words[0] == "FOREIGN" and pin is None and macro == old and len(words) >= 2 and words[1] == old:
            positions[index] = (line.index(old, line.index("FOREIGN") + 7), old, new)
        elif words[0] == "END" and len(words) == 2:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro:
                if macro == old:
                    positions[index] = (line.index(old, line.index("END") + 3), old, new)
                macro = None
    return positions, 3


def pattern_positions(lines, patterns, limit=None):
    positions = {}
    for index, line in enumerate(lines[:limit]):
        for pattern, old, new in patterns:
            match = pattern.match(line)
            if match and match.group(2) == old:
                positions[index] = (match.start(2), old, new)
    return positions


def liberty_positions(lines, old, new, corner):
    patterns = [(re.compile(r'^(\s*library\s*\(\s*"?)([^")\s]+)"?\s*\)'), f"{old}_{corner}", f"{new}_{corner}"),
                (re.compile(r'^(\s*cell\s*\(\s*"?)([^")\s]+)"?\s*\)'), old, new)]
    return pattern_positions(lines, patterns), 2


def verilog_positions(lines, old, new, corner):
    return pattern_positions(lines, [(re.compile(r"^(\s*module\s+)([\w$]+)"), old, new)]), None


# The name appears once in the SPEF header, which ends where the name map or
# the first net begins.
def spef_positions(lines, old, new, corner):
    limit = next((index for index, line in enumerate(lines) if line.startswith(("*NAME_MAP", "*D_NET"))), None)
    return pattern_positions(lines, [(re.compile(r'^(\*DESIGN\s+")([^"]*)"'), old, new)], limit), 1


def sdc_positions(lines, old, new, corner):
    return pattern_positions(lines, [(re.compile(r"^(\s*current_design\s+)(\S+)"), old, new)]), None


def power_positions(lines, old, new, corner):
    title = "Power of the routed macro "
    positions = {}
    if len(lines) > 1 and lines[0] == title + old and lines[1] == "=" * len(lines[0]):
        positions[0] = (len(title), old, new)
        positions[1] = (0, lines[1], "=" * len(title + new))
    return positions, 2


FINDERS = {"lef": lef_positions, "liberty": liberty_positions, "verilog": verilog_positions,
           "spef": spef_positions, "sdc": sdc_positions, "power": power_positions}


def read_lines(path):
    try:
        with open(path, newline="") as file:
            return file.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise Mismatch(f"{path} cannot be read: {error}")


def check_text(built, renamed, kind, corner, old, new):
    built_lines = read_lines(built)
    renamed_lines = read_lines(renamed)
    positions, expected = FINDERS[kind](built_lines, old, new, corner)
    if not positions or (expected is not None and len(positions) != expected):
        raise Mismatch(f"the built view {built} holds {len(positions)} cell names {old}, "
                       f"{expected or 'one or more'} expected")

    for index, (built_line, renamed_line) in enumerate(zip(built_lines, renamed_lines)):
        if index in positions:
            start, old_name, new_name = positions[index]
            wanted = built_line[:start] + new_name + built_line[start + len(old_name):]
            if renamed_line == wanted:
                continue
            if renamed_line == built_line:
                raise Mismatch(f"line {index + 1} still carries the old name {old_name}: {shown(renamed_line)}")
            raise Mismatch(f"line {index + 1} should read {shown(wanted)}, reads {shown(renamed_line)}")
        if built_line != renamed_line:
            raise Mismatch(f"line {index + 1} differs: built {shown(built_line)}, renamed {shown(renamed_line)}")
    if len(built_lines) != len(renamed_lines):
        raise Mismatch(f"{len(renamed_lines)} lines against the built view's {len(built_lines)}")

    count = len(built_lines) - (built_lines[-1] == "")
    lines = ", ".join(str(index + 1) for index in sorted(positions))
    return f"{count} lines, the cell name at line{'s' if len(positions) > 1 else ''} {lines}"


# GDS
# Both files are read record by record. Every record must be equal byte for
# byte, so the modification and access dates of BGNLIB and of every BGNSTR
# must match too; the renaming copies them. The one record allowed to differ
# is the STRNAME of the top structure, old name against new.
RECORD_NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
                0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
                0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
                0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
                0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE"}


def record_name(kind):
    return RECORD_NAMES.get(kind, f"record type 0x{kind:02x}")


def gds_records(data, path, start=0, end=None):
    end = len(data) if end is None else end
    position = start
    while position < end:
        if position + 4 > end:
            raise Mismatch(f"{path} cannot be read: a record header is cut at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > end:
            raise Mismatch(f"{path} cannot be read: a record of {length} bytes at byte {position}")
        yield position, length, kind
        position += length


def gds_text(data, position, length):
    return data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")


def gds_layout(path):
    try:
        data = path.read_bytes()
    except OSError as error:
        raise Mismatch(f"{path} cannot be read: {error}")
    if len(data) < 4 or data[2] != 0x00:
        raise Mismatch(f"{path} cannot be read: it does not begin with a HEADER record")
    structures = []
    referenced = set()
    header_end = None
    ending = None
    previous = None
    count = 0
    for position, length, kind in gds_records(data, path):
        count += 1
        if kind == 0x05:
            header_end = position if header_end is None else header_end
            structures.append([None, position, None])
        elif kind == 0x06 and previous == 0x05:
            structures[-1][0] = gds_text(data, position, length)
        elif kind == 0x07:
            if not structures or structures[-1][2] is not None:
                raise Mismatch(f"{path} cannot be read: ENDSTR without BGNSTR at byte {position}")
            structures[-1][2] = position + length
        elif kind == 0x12:
            referenced.add(gds_text(data, position, length))
        elif kind == 0x04:
            ending = position
            break
        previous = kind
    if ending is None:
        raise Mismatch(f"{path} cannot be read: no ENDLIB")
    if not structures or any(name is None or stop is None for name, _, stop in structures):
        raise Mismatch(f"{path} cannot be read: a structure without STRNAME or ENDSTR")
    tops = sorted({name for name, _, _ in structures} - referenced)
    return data, header_end, ending, structures, tops, count


def first_difference(built, renamed, built_span, renamed_span, path, allowed=None):
    built_records = gds_records(built, path, *built_span)
    renamed_records = gds_records(renamed, path, *renamed_span)
    for number, (one, two) in enumerate(zip_longest(built_records, renamed_records), 1):
        if one is None or two is None:
            return f"record {number} is found in the {'renamed' if one is None else 'built'} view alone"
        built_bytes = built[one[0]:one[0] + one[1]]
        renamed_bytes = renamed[two[0]:two[0] + two[1]]
        if built_bytes == renamed_bytes:
            continue
        if allowed and one[2] == two[2] == 0x06 and (gds_text(built, *one[:2]), gds_text(renamed, *two[:2])) == allowed:
            continue
        if one[2] != two[2]:
            return f"record {number} is {record_name(two[2])} against {record_name(one[2])}"
        if one[2] in (0x01, 0x05):
            return f"record {number} ({record_name(one[2])}): the dates differ"
        return f"record {number} ({record_name(one[2])}) differs"
    return None


def check_gds(built_path, renamed_path, old, new):
    built, built_header, built_end, built_structures, built_tops, records = gds_layout(built_path)
    renamed, renamed_header, renamed_end, renamed_structures, renamed_tops, _ = gds_layout(renamed_path)
    if built_tops != [old]:
        raise Mismatch(f"the built view's top structures are {', '.join(built_tops) or 'none'}, not {old} alone")
    renamed_names = [name for name, _, _ in renamed_structures]
    if old in renamed_names:
        raise Mismatch(f"structure {renamed_names.index(old) + 1} still carries the old name {old}")
    if renamed_tops != [new]:
        raise Mismatch(f"the top structures are {', '.join(renamed_tops) or 'none'}, not {new} alone")

    difference = first_difference(built, renamed, (0, built_header), (0, renamed_header), renamed_path)
    if difference:
        raise Mismatch(f"library header: {difference}")
    if len(built_structures) != len(renamed_structures):
        raise Mismatch(f"{len(renamed_structures)} structures against the built view's {len(built_structures)}")

    for number, (one, two) in enumerate(zip(built_structures, renamed_structures), 1):
        expected = new if one[0] == old else one[0]
        if two[0] != expected:
            raise Mismatch(f"structure {number} is {two[0]}, {expected} expected")
        if one[0] != old and built[one[1]:one[2]] == renamed[two[1]:two[2]]:
            continue
        difference = first_difference(built, renamed, one[1:], two[1:], renamed_path,
                                      allowed=(old, new) if one[0] == old else None)
        if difference:
            raise Mismatch(f"structure {two[0]}: {difference}")
        if one[0] != old:
            raise Mismatch(f"structure {two[0]}: equal records in unequal bytes")

    if built[built_end:] != renamed[renamed_end:]:
        raise Mismatch("the ENDLIB record or the bytes after it differ")
    return (f"{len(built_structures)} structures, {records} records, top {old} -> {new}, "
            f"BGNLIB and {len(built_structures)} BGNSTR dates kept")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="cell name of the built views")
    parser.add_argument("--new", required=True, help="cell name of the renamed views")
    parser.add_argument("--built", required=True, help="folder of the built views")
    parser.add_argument("--renamed", required=True, help="folder of the renamed views")
    args = parser.parse_args()

    if args.old == args.new:
        print(f"RENAME CHECK FAIL: the old and the new cell name are both {args.old}")
        raise SystemExit(1)
    failed = []
    for ending, kind in VIEWS:
        built = Path(args.built) / f"{args.old}{ending}"
        renamed = Path(args.renamed) / f"{args.new}{ending}"
        try:
            for path in (built, renamed):
                if not path.is_file():
                    raise Mismatch(f"{path} is missing")
                if path.stat().st_size == 0:
                    raise Mismatch(f"{path} is empty")
            if (Path(args.renamed) / built.name).exists():
                raise Mismatch(f"{args.renamed} still holds {built.name} under the old name")
            if kind == "gds":
                summary = check_gds(built, renamed, args.old, args.new)
            else:
                corner = ending[1:3] if kind == "liberty" else None
                summary = check_text(built, renamed, kind, corner, args.old, args.new)
            print(f"{renamed.name}: PASS: {summary}")
        except Mismatch as error:
            print(f"{renamed.name}: FAIL: {error}")
            failed.append(renamed.name)

    if failed:
        print(f"RENAME CHECK FAIL: {len(failed)} of {len(VIEWS)} views: {', '.join(failed)}")
        raise SystemExit(1)
    print(f"RENAME CHECK PASS: {len(VIEWS)} views")


if __name__ == "__main__":
    main()
