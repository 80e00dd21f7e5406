#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOLERANCE_UM = 0.001
EDGES = ("west", "east", "north", "south")


def sections(path):
    lines = [line.rstrip() for line in pathlib.Path(path).read_text().splitlines()]
    lines = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    macro = None
    table = {"header": [], "macro": [], "pins": {}, "pin_order": [], "obs": None}
    current = None
    for line in lines:
        words = line.split()
        if words[0] == "MACRO":
            if table["macro"]:
                raise ValueError(f"a second macro {words[1]}")
            macro = words[1]
            current = table["macro"]
            continue
        if macro is None:
            table["header"].append(line)
            continue
        if words[0] == "PIN" and current is not table["obs"]:
            if current is not table["macro"]:
                raise ValueError(f"pin {words[1]} starts inside pin {table['pin_order'][-1]}")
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
            table["obs"] = []
            current = table["obs"]
            continue
        if words == ["END", macro]:
            macro = None
            current = None
            continue
        if current is None:
            raise ValueError(f"line outside the macro: {line}")
        current.append(line)
    if macro is not None:
        raise ValueError(f"macro {macro} has no END")
    return table


def supply_pins(table):
    supplies = []
    for name in table["pin_order"]:
        if any(re.search(r"\bUSE (POWER|GROUND)\b", line) for line in table["pins"][name]):
            supplies.append(name)
    return supplies


# SHAPES
# A shape is (layer, x0, y0, x1, y1) from the macro origin, and a polygon
# is kept as its bounding box.
def statement(line, where):
    words = line.replace(";", " ; ").split()
    if words[-1] != ";":
        raise ValueError(f"{where}: unread line: {line.strip()}")
    return words[:-1]


def macro_value(table, keyword, count):
    lines = [line for line in table["macro"] if line.split()[0] == keyword]
    if not lines:
        return None
    words = [word for word in statement(lines[0], "the macro")[1:] if word != "BY"]
    if len(words) != count:
        raise ValueError(f"unread line: {lines[0].strip()}")
    return tuple(float(word) for word in words)


def read_pin(table, name, origin):
    pin = {"direction": None, "use": None, "shapes": [], "other": []}
    layer = None
    for line in table["pins"][name]:
        keyword = line.split()[0]
        if keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = " ".join(statement(line, f"pin {name}")[1:])
        elif keyword == "LAYER":
            layer = statement(line, f"pin {name}")[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise ValueError(f"pin {name}: a shape before any layer")
            words = statement(line, f"pin {name}")[1:]
            if words[0] == "MASK":
                words = words[2:]
            values = [float(word) for word in words]
            if len(values) < 4 or len(values) % 2 or (keyword == "RECT" and len(values) != 4):
                raise ValueError(f"pin {name}: unread line: {line.strip()}")
            xs = [value + origin[0] for value in values[0::2]]
            ys = [value + origin[1] for value in values[1::2]]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        else:
            pin["other"].append(line.strip())
    if not pin["shapes"]:
        raise ValueError(f"pin {name} has no shape")
    return pin


def near(first, second):
    return abs(first - second) <= TOLERANCE_UM


def shape_size(shape):
    return round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)


# Edges that a shape touches
def shape_edges(shape, size):
    _, x0, y0, x1, y1 = shape
    touches = {"west": near(x0, 0.0), "east": near(x1, size[0]), "south": near(y0, 0.0), "north": near(y1, size[1])}
    return [edge for edge in EDGES if touches[edge]]


# Span along the edge
def along(shape, edge):
    return (shape[2], shape[4]) if edge in ("west", "east") else (shape[1], shape[3])


def read_abstract(path):
    table = sections(path)
    size = macro_value(table, "SIZE", 2)
    if size is None:
        raise ValueError("no SIZE in the macro")
    if not table["pin_order"]:
        raise ValueError("no pins")
    if table["obs"] is None:
        raise ValueError("no OBS section")
    if not any(line.split()[0] == "UNITS" for line in table["header"]):
        raise ValueError("no UNITS section")
    origin = macro_value(table, "ORIGIN", 2) or (0.0, 0.0)
    supplies = supply_pins(table)
    if not supplies:
        raise ValueError("no supply pins")
    pins = {name: read_pin(table, name, origin) for name in table["pin_order"]}
    abstract = {"table": table, "size": size, "pins": pins, "supplies": supplies,
                "edges": {}, "groups": {edge: [] for edge in EDGES}}
    for name in table["pin_order"]:
        if name in supplies:
            continue
        edges = sorted({edge for shape in pins[name]["shapes"] for edge in shape_edges(shape, size)})
        abstract["edges"][name] = (f"the {edges[0]} edge" if len(edges) == 1 else
                                   f"the {' and '.join(edges)} edges" if edges else "no edge")
        if len(edges) == 1:
            first = min(pins[name]["shapes"], key=lambda shape: along(shape, edges[0]))
            abstract["groups"][edges[0]].append((along(first, edges[0]), name))
    for edge in EDGES:
        abstract["groups"][edge].sort()
    return abstract


# STRAPS
def straps(pin):
    layers = {}
    for shape in pin["shapes"]:
        width, height = shape_size(shape)
        vertical = height >= width
        centre = (shape[1] + shape[3]) / 2 if vertical else (shape[2] + shape[4]) / 2
        entry = layers.setdefault(shape[0], {"vertical": set(), "widths": set(), "centres": []})
        entry["vertical"].add(vertical)
        entry["widths"].add(min(width, height))
        entry["centres"].append(centre)
    for entry in layers.values():
        entry["centres"].sort()
        entry["pitches"] = {round(second - first, 3) for first, second in zip(entry["centres"], entry["centres"][1:])}
    return layers


# Reference figure, then the new one
def pair(figures, key, form="{:.3f}"):
    return " -> ".join(form.format(figure[key]) if key in figure else "none" for figure in figures)


def main():
    parser = argparse.ArgumentParser(description="Compares an abstract with the released one in its pins and "
                                                 "straps, and gives both outlines and pin positions.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--strap-pitch", action="append", default=[], metavar="LAYER=UM",
                        help="a level's own strap pitch on a layer, in place of the reference's")
    arguments = parser.parse_args()
    own_pitches = {}
    for setting in arguments.strap_pitch:
        layer, _, pitch = setting.partition("=")
        try:
            own_pitches[layer] = {round(float(pitch), 3)}
        except ValueError:
            print(f"LEF RELEASE FAIL: --strap-pitch {setting} is not LAYER=UM")
            return 1

    for path in (arguments.reference, arguments.lef):
        if not pathlib.Path(path).is_file():
            print(f"LEF RELEASE FAIL: {path} is missing")
            return 1
    abstracts = []
    for path in (arguments.reference, arguments.lef):
        try:
            abstracts.append(read_abstract(path))
        except (OSError, ValueError, IndexError) as error:
            print(f"LEF RELEASE FAIL: {path} cannot be read: {error}")
            return 1
    reference, layout = abstracts

    failures = []
    if reference["table"]["header"] != layout["table"]["header"]:
        failures.append("units or version differ")
    macro_lines = [[line for line in abstract["table"]["macro"] if line.split()[0] != "SIZE"]
                   for abstract in abstracts]
    if macro_lines[0] != macro_lines[1]:
        failures.append(f"macro class or foreign differ: {macro_lines[1]} against {macro_lines[0]}")
    obstruction_layers = [[line.split()[1] for line in abstract["table"]["obs"] if line.split()[0] == "LAYER"]
                          for abstract in abstracts]
    if obstruction_layers[0] != obstruction_layers[1]:
        failures.append(f"obstruction layers {obstruction_layers[1]} against {obstruction_layers[0]}")

    # PINS
    order, other = reference["table"]["pin_order"], layout["table"]["pin_order"]
    if order != other:
        missing = [name for name in order if name not in layout["pins"]]
        added = [name for name in other if name not in reference["pins"]]
        first = next(index for index, (one, two) in enumerate(zip(order + [None], other + [None])) if one != two)
        failures.append(f"pin order in the file differs ({len(missing)} missing, {len(added)} added), "
                        f"from position {first + 1}: {other[first] if first < len(other) else 'the end'} "
                        f"where the reference has {order[first] if first < len(order) else 'the end'}")
    for name in order:
        if name not in layout["pins"]:
            continue
        want, have = reference["pins"][name], layout["pins"][name]
        for key in ("direction", "use"):
            if want[key] != have[key]:
                failures.append(f"pin {name}: {key} {have[key] or 'none'} against {want[key] or 'none'}")
        if want["other"] != have["other"]:
            failures.append(f"pin {name}: ports {have['other']} against {want['other']}")
        if name in reference["supplies"]:
            continue
        if reference["edges"][name] != layout["edges"].get(name):
            failures.append(f"pin {name}: on {layout['edges'].get(name)} against {reference['edges'][name]}")
        if len(want["shapes"]) != len(have["shapes"]):
            failures.append(f"pin {name}: {len(have['shapes'])} shapes against {len(want['shapes'])}")
            continue
        for number, (one, two) in enumerate(zip(want["shapes"], have["shapes"])):
            if one[0] != two[0]:
                failures.append(f"pin {name}: shape {number + 1} on {two[0]} against {one[0]}")
            if shape_size(one) != shape_size(two):
                sizes = [" x ".join(f"{value:g}" for value in shape_size(shape)) for shape in (two, one)]
                failures.append(f"pin {name}: shape {number + 1} is {sizes[0]} um against {sizes[1]} um")
    for edge in EDGES:
        want = [name for _, name in reference["groups"][edge]]
        have = [name for _, name in layout["groups"][edge]]
        if want != have and sorted(want) == sorted(have):
            first = next(index for index, (one, two) in enumerate(zip(want, have)) if one != two)
            failures.append(f"{edge} edge: pin order along the edge differs from pin {first + 1}: "
                            f"{have[first]} where the reference has {want[first]}")

    # SUPPLY STRAPS
    for name in reference["supplies"]:
        if name not in layout["supplies"]:
            failures.append(f"supply pin {name} is missing or not a supply")
            continue
        want, have = straps(reference["pins"][name]), straps(layout["pins"][name])
        if sorted(want) != sorted(have):
            failures.append(f"{name}: straps on {', '.join(sorted(have))} against {', '.join(sorted(want))}")
            continue
        for layer in want:
            one, two = want[layer], have[layer]
            if one["vertical"] != two["vertical"]:
                failures.append(f"{name} {layer}: straps {'vertical' if True in two['vertical'] else 'horizontal'} "
                                f"against {'vertical' if True in one['vertical'] else 'horizontal'}")
            if one["widths"] != two["widths"]:
                failures.append(f"{name} {layer}: strap widths {sorted(two['widths'])} um "
                                f"against {sorted(one['widths'])} um")
            if len(two["centres"]) < 2:
                failures.append(f"{name} {layer}: {len(two['centres'])} strap, no pitch")
            elif own_pitches.get(layer, one["pitches"]) != two["pitches"]:
                failures.append(f"{name} {layer}: strap pitch {sorted(two['pitches'])} um "
                                f"against {sorted(own_pitches.get(layer, one['pitches']))} um")
    for name in layout["supplies"]:
        if name not in reference["supplies"]:
            failures.append(f"supply pin {name} is new")

    # GIVEN, NOT COMPARED
    lines = [f"outline in um: {reference['size'][0]:g} x {reference['size'][1]:g} -> "
             f"{layout['size'][0]:g} x {layout['size'][1]:g}"]
    for edge in EDGES:
        figures = []
        for abstract in (reference, layout):
            group = abstract["groups"][edge]
            extent = abstract["size"][1] if edge in ("west", "east") else abstract["size"][0]
            figure = {"count": len(group), "edge centre": extent / 2}
            if group:
                first = group[0][0][0]
                last = max(along(shape, edge)[1] for _, name in group for shape in abstract["pins"][name]["shapes"])
                figure.update({"name": group[0][1], "first": first, "span": last - first,
                               "centre": (first + last) / 2})
            figures.append(figure)
        lines.append(f"{edge} pins, {'y' if edge in ('west', 'east') else 'x'} in um: "
                     f"{pair(figures, 'count', '{}')} pins, first ({pair(figures, 'name', '{}')}) "
                     f"at {pair(figures, 'first')}, "
                     f"span {pair(figures, 'span')}, centre {pair(figures, 'centre')} "
                     f"(edge centre {pair(figures, 'edge centre')})")
    for name in reference["supplies"]:
        layers = {}
        for number, abstract in enumerate((reference, layout)):
            if name not in abstract["supplies"]:
                continue
            for layer, entry in straps(abstract["pins"][name]).items():
                figure = layers.setdefault(layer, [{}, {}])[number]
                figure.update({"count": len(entry["centres"]), "first": entry["centres"][0],
                               "pitch": ", ".join(f"{pitch:g}" for pitch in sorted(entry["pitches"])) or "none",
                               "width": ", ".join(f"{width:g}" for width in sorted(entry["widths"]))})
        for layer, figures in layers.items():
            lines.append(f"{name} straps on {layer}, in um: {pair(figures, 'count', '{}')} straps, "
                         f"first centred at {pair(figures, 'first')}, pitch {pair(figures, 'pitch', '{}')}, "
                         f"width {pair(figures, 'width', '{}')}")

    for line in lines:
        print(f"  {line}")
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    signals = len(reference["table"]["pin_order"]) - len(reference["supplies"])
    summary = (f"{signals} signal pins in order with their edges, layers and sizes, "
               f"{len(reference['supplies'])} supply pins with their strap layers, widths and pitch")
    if failures:
        print(f"LEF RELEASE FAIL: {len(failures)} difference{'s' if len(failures) != 1 else ''} "
              f"against {arguments.reference} ({summary})")
        return 1
    print(f"LEF RELEASE PASS: {arguments.lef} keeps {arguments.reference}'s {summary}; "
          f"outline and positions given above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
