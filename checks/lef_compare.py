#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def sections(path):
    lines = [line.rstrip() for line in pathlib.Path(path).read_text().splitlines()]
    lines = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    macro = None
    table = {"header": [], "macro": [], "pins": {}, "pin_order": [], "obs": []}
    current = None
    for line in lines:
        words = line.split()
        if words[0] == "MACRO":
            macro = words[1]
            current = table["macro"]
            continue
        if macro is None:
            table["header"].append(line)
            continue
        if words[0] == "PIN" and current is not table["obs"]:
            name = words[1]
            if name in table["pins"]:
                raise ValueError(f"pin {name} appears twice")
            table["pin_order"].append(name)
            table["pins"][name] = []
            current = table["pins"][name]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] in table["pins"]:
            current = table["macro"]
            continue
        if words[0] == "OBS":
            current = table["obs"]
            continue
        if words == ["END", macro]:
            macro = None
            current = None
            continue
        if current is None:
            raise ValueError(f"line outside the macro: {line}")
        current.append(line)
    return table


def supply_pins(table):
    supplies = []
    for name in table["pin_order"]:
        if any(re.search(r"\bUSE (POWER|GROUND)\b", line) for line in table["pins"][name]):
            supplies.append(name)
    return supplies


def main():
    parser = argparse.ArgumentParser(description="Compares an abstract with the released one.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    for path in (arguments.reference, arguments.lef):
        if not pathlib.Path(path).is_file():
            print(f"LEF RELEASE FAIL: {path} is missing")
            return 1
    try:
        reference = sections(arguments.reference)
        layout = sections(arguments.lef)
    except ValueError as error:
        print(f"LEF RELEASE FAIL: {error}")
        return 1

    size = [line for line in reference["macro"] if line.split()[0] == "SIZE"]
    if not size or not reference["pin_order"] or not supply_pins(reference):
        print("LEF RELEASE FAIL: the reference has no outline, pins or supply pins")
        return 1

    failures = []
    if reference["header"] != layout["header"]:
        failures.append("units or version differ")
    if reference["macro"] != layout["macro"]:
        failures.append(f"outline or macro class differ: {reference['macro']} against {layout['macro']}")
    if reference["pin_order"] != layout["pin_order"]:
        missing = [name for name in reference["pin_order"] if name not in layout["pins"]]
        added = [name for name in layout["pin_order"] if name not in reference["pins"]]
        failures.append(f"pin order differs ({len(missing)} missing, {len(added)} added)")
    for name in reference["pin_order"]:
        if name in layout["pins"] and reference["pins"][name] != layout["pins"][name]:
            failures.append(f"pin {name} differs")
    if reference["obs"] != layout["obs"]:
        failures.append("obstructions differ")

    for failure in failures[:20]:
        print(f"  {failure}")
    supplies = supply_pins(reference)
    straps = sum(1 for name in supplies for line in reference["pins"][name] if line.split()[0] == "RECT")
    summary = (f"{' '.join(size[0].split()[1:4])} um, {len(reference['pin_order'])} pins in order, "
               f"{len(supplies)} supply pins with {straps} straps, {len(reference['obs'])} obstruction lines")
    if failures:
        print(f"LEF RELEASE FAIL: {len(failures)} differences against {arguments.reference} ({summary})")
        return 1
    print(f"LEF RELEASE PASS: {arguments.lef} matches {arguments.reference}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
