#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

# VIEWS OF RELEASE 2.2
# Paths count from the build folder. Netlist, routed DEF and LEF must be
# byte for byte equal. The SPEF header holds the program's version, and the
# GDS library and structure records hold the dates of writing, so those are
# left out of the comparison. Liberty figures may differ as sign-off allows
# a rebuilt view to differ.
VIEWS = [
    ("synth/scu.v", "bytes"),
    ("layout/results/asap7/scu/eco/6_final.def", "bytes"),
    ("views/scu.lef", "bytes"),
    ("views/scu.v", "bytes"),
    ("views/scu_ss.spef", "past-header"),
    ("views/scu_tt.spef", "past-header"),
    ("views/scu_ff.spef", "past-header"),
    ("views/scu.gds", "no-dates"),
    ("views/scu_ss.lib", "liberty"),
    ("views/scu_tt.lib", "liberty"),
    ("views/scu_ff.lib", "liberty"),
]
LIBERTY_RELATIVE = 0.01
LIBERTY_ABSOLUTE_PS = 0.5
GDS_DATED = {0x01, 0x05}                  # BGNLIB, BGNSTR
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
TOKEN = re.compile(r'"[^"]*"|[^\s,()"{};:]+|[(){};:,]')


class Mismatch(Exception):
    pass


def read_bytes(path):
    if not path.is_file():
        raise Mismatch(f"{path} is missing")
    return path.read_bytes()


def digest_bytes(path):
    return hashlib.sha256(read_bytes(path)).hexdigest()


def digest_past_header(path):
    data = read_bytes(path)
    start = data.find(b"\n\n")
    if not data.startswith(b"*SPEF") or start < 0:
        raise Mismatch(f"{path} has no SPEF header ending in a blank line")
    return hashlib.sha256(data[start + 2:]).hexdigest()


def digest_no_dates(path):
    data = read_bytes(path)
    digest = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise Mismatch(f"{path} ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise Mismatch(f"{path} has a record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        position += length
        if kind == 0x04:                  # ENDLIB
            break
    if records < 3 or kind != 0x04:
        raise Mismatch(f"{path} has no ENDLIB record")
    return digest.hexdigest()


def liberty_tokens(path):
    opener = gzip.open if path.suffix == ".gz" else open
    if not path.is_file():
        raise Mismatch(f"{path} is missing")
    with opener(path, "rt") as handle:
        return TOKEN.findall(handle.read())


def time_unit_ps(tokens, path):
    for index, token in enumerate(tokens):
        if token == "time_unit":
            unit = tokens[index + 2].strip('"')
            scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
            if scale is None:
                raise Mismatch(f"{path} has the time unit {unit}")
            return scale
    raise Mismatch(f"{path} gives no time_unit")


def compare_liberty(built, reference):
    built_tokens = liberty_tokens(built)
    reference_tokens = liberty_tokens(reference)
    if len(built_tokens) != len(reference_tokens):
        raise Mismatch(f"{built} has {len(built_tokens)} tokens, release 2.2's {len(reference_tokens)}")
    absolute = LIBERTY_ABSOLUTE_PS / time_unit_ps(reference_tokens, reference)
    numbers = 0
    worst = 0.0
    for index, (token, expected) in enumerate(zip(built_tokens, reference_tokens)):
        quoted = token.startswith('"') and expected.startswith('"')
        pairs = zip(token.strip('"').split(","), expected.strip('"').split(",")) if quoted else [(token, expected)]
        for value, wanted in pairs:
            value, wanted = value.strip(), wanted.strip()
            if NUMBER.match(value) and NUMBER.match(wanted):
                numbers += 1
                difference = abs(float(value) - float(wanted))
                if difference > max(LIBERTY_RELATIVE * abs(float(wanted)), absolute):
                    raise Mismatch(f"{built}: token {index} is {value}, release 2.2's {wanted}")
                worst = max(worst, difference)
            elif value != wanted:
                raise Mismatch(f"{built}: token {index} is {value!r}, release 2.2's {wanted!r}")
    if numbers == 0:
        raise Mismatch(f"{built} holds no figures")
    return numbers, worst


def digest(path, method):
    if method == "bytes":
        return digest_bytes(path)
    if method == "past-header":
        return digest_past_header(path)
    if method == "no-dates":
        return digest_no_dates(path)
    raise Mismatch(f"no digest for the method {method}")


def read_table(path):
    if not path.is_file():
        raise Mismatch(f"{path} is missing")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.startswith("view\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise Mismatch(f"{path} line {number} cannot be read")
        table[fields[0]] = (fields[1], fields[2])
    return table


def write_table(build, table, references):
    references.mkdir(parents=True, exist_ok=True)
    lines = ["# Written by checks/base_compare.py --write from the build folder of release 2.2's release build, commit 05a1d6f.",
             "view\tcompare\tdigest"]
    for view, method in VIEWS:
        if method == "liberty":
            reference = references / (Path(view).name + ".gz")
            with open(build / view, "rb") as source, gzip.GzipFile(reference, "wb", mtime=0) as target:
                target.write(source.read())
            lines.append(f"{view}\t{method}\t{reference}")
        else:
            lines.append(f"{view}\t{method}\t{digest(build / view, method)}")
    table.write_text("\n".join(lines) + "\n")
    print(f"BASE COMPARE: wrote {table} with {len(VIEWS)} views")


def main():
    parser = argparse.ArgumentParser(description="Compare a build of scu with release 2.2's release build.")
    parser.add_argument("--build", type=Path, required=True, help="the build folder of scu")
    parser.add_argument("--table", type=Path, required=True, help="release 2.2's digests")
    parser.add_argument("--only", nargs="*", help="views to compare, by path in the build folder")
    parser.add_argument("--write", type=Path, help="write the table and the Liberty references into this folder")
    args = parser.parse_args()

    if args.write:
        write_table(args.build, args.table, args.write)
        return

    failed = 0
    compared = 0
    try:
        table = read_table(args.table)
    except Mismatch as error:
        print(f"BASE COMPARE FAIL: {error}")
        sys.exit(1)
    views = [(view, method) for view, method in VIEWS if not args.only or view in args.only]
    unknown = set(args.only or []) - {view for view, _ in VIEWS}
    if unknown or not views:
        print(f"BASE COMPARE FAIL: no such view {' '.join(sorted(unknown))}")
        sys.exit(1)
    for view, method in views:
        try:
            if view not in table or table[view][0] != method:
                raise Mismatch(f"{args.table} has no {method} entry for {view}")
            if method == "liberty":
                numbers, worst = compare_liberty(args.build / view, Path(table[view][1]))
                print(f"equal: {view}, {numbers} figures within 1% or {LIBERTY_ABSOLUTE_PS} ps, largest difference {worst:g}")
            else:
                found = digest(args.build / view, method)
                if found != table[view][1]:
                    raise Mismatch(f"{view} differs ({method}): sha256 {found[:16]}..., release 2.2's {table[view][1][:16]}...")
                print(f"equal: {view} ({method}, sha256 {found[:16]}...)")
            compared += 1
        except Mismatch as error:
            print(f"differs: {error}")
            failed += 1
    if failed:
        print(f"BASE COMPARE FAIL: {failed} of {len(views)} views differ from release 2.2's")
        sys.exit(1)
    print(f"BASE COMPARE PASS: {compared} views equal to release 2.2's")


if __name__ == "__main__":
    main()
