#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.tl
import numpy

SIGNAL_LAYERS = [
    ("M2", "#3d7eff"),
    ("M3", "#00c2c7"),
    ("M4", "#41c45a"),
    ("M5", "#f24b4b"),
    ("M6", "#a066ff"),
    ("M7", "#ff70c8"),
]
STRAP_LAYERS = [("M8", "#ff8c1a"), ("M9", "#f0f0f0")]
BACKGROUND = "#101216"
MACRO_FILL = "#2c313c"
MACRO_EDGE = "#ffd400"
CHANNEL = "#9dff3c"
TEXT = "#ffffff"
HALO = "#000000"
FRAME = "#707070"

ROUTING = 0
SPECIAL = 1

# Signal opacity, and the coverage at which a layer saturates: about a
# fully used track pattern, so that a lone wire still shows.
SIGNAL_OPACITY = 0.6
SIGNAL_FULL = 0.35
SIGNAL_GAMMA = 0.75


class PictureError(Exception):
    pass


def colour(code):
    return numpy.array([int(code[i:i + 2], 16) for i in (1, 3, 5)], dtype=float) / 255


# LAYOUT
def read_layout(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_routing = True
    config.routing_datatype = ROUTING
    config.produce_special_routing = True
    config.special_routing_datatype = SPECIAL
    for kind in ("via_geometry", "pins", "lef_pins", "labels", "lef_labels", "obstructions", "blockages"):
        setattr(config, "produce_" + kind, False)
    config.instance_property_name = 1

    # The reader warns once for each layer and purpose that is switched off
    # above. Its messages are muted, and every layer and SRAM that the
    # picture draws is checked for instead.
    klayout.tl.Logger.set_verbosity(-1)
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def macro_outlines(lefs):
    outlines = {}
    for lef in lefs:
        options = db.LoadLayoutOptions()
        options.lefdef_config.produce_cell_outlines = True
        layout = db.Layout()
        layout.read(lef, options)
        for cell in layout.each_cell():
            outlines[cell.name] = cell.bbox()
    return outlines


def layer_region(layout, name, datatype):
    top = layout.top_cell()
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == datatype:
            region += db.Region(top.begin_shapes_rec(index))
    region = region.merged().with_area(1, None, False)
    if region.is_empty():
        raise PictureError(f"no {name} shapes of datatype {datatype} in the layout")
    return region


# CANVAS
def coverage(region, corner, step, columns, rows):
    pitch = db.Vector(step, step)
    area = region.rasterize(corner, pitch, pitch, columns, rows)
    return numpy.array(area)[::-1] / float(step * step)


def signal_alpha(cover):
    return numpy.clip(cover / SIGNAL_FULL, 0, 1) ** SIGNAL_GAMMA * SIGNAL_OPACITY


class Canvas:
    def __init__(self, box, pixel):
        self.pixel = pixel
        self.box = box
        self.columns = box.width() // pixel
        self.rows = box.height() // pixel
        self.image = numpy.empty((self.rows, self.columns, 3))
        self.image[:] = colour(BACKGROUND)

    def blend(self, alpha, code, left=None, top=None):
        rows, columns = alpha.shape
        column = 0 if left is None else (left - self.box.left) // self.pixel
        row = 0 if top is None else (self.box.top - top) // self.pixel
        view = self.image[row:row + rows, column:column + columns]
        view[:] = view * (1 - alpha[:, :, None]) + colour(code) * alpha[:, :, None]

    def coverage(self, region):
        return coverage(region, self.box.p1, self.pixel, self.columns, self.rows)

    def paint(self, region, code, opacity=1.0):
        self.blend(self.coverage(region) * opacity, code)

    def pixels(self):
        return numpy.clip(numpy.round(self.image * 255), 0, 255).astype(numpy.uint8)


def ring(region, width):
    return region - region.sized(-width)


def dashed_box(box, width, dash):
    dashes = db.Region()
    for x in range(box.left, box.right, 2 * dash):
        end = min(x + dash, box.right)
        dashes.insert(db.Box(x, box.bottom, end, box.bottom + width))
        dashes.insert(db.Box(x, box.top - width, end, box.top))
    for y in range(box.bottom, box.top, 2 * dash):
        end = min(y + dash, box.top)
        dashes.insert(db.Box(box.left, y, box.left + width, end))
        dashes.insert(db.Box(box.right - width, y, box.right, end))
    return dashes


# TEXT
# KLayout's built-in font has capitals only, so every label is in capitals.
FONT = db.TextGenerator.default_generator()
FONT_CAP = 700


def label(canvas, text, x, y, height, anchor="left", code=TEXT):
    shapes = FONT.text(text, 0.001, height / FONT_CAP)
    box = shapes.bbox()
    offset = {"left": x - box.left, "centre": x - box.center().x, "right": x - box.right}[anchor]
    shapes.move(offset, y - box.center().y)
    canvas.paint(shapes.sized(canvas.pixel), HALO, 0.85)
    canvas.paint(shapes, code)


# PNG
# Each row takes the filter (none, sub or up) whose output sums smallest.
def encode_png(pixels):
    height, width, _ = pixels.shape
    rows = pixels.reshape(height, width * 3).astype(numpy.int16)
    sub = rows - numpy.concatenate([numpy.zeros((height, 3), numpy.int16), rows[:, :-3]], axis=1)
    up = rows - numpy.concatenate([numpy.zeros((1, width * 3), numpy.int16), rows[:-1]], axis=0)
    candidates = numpy.stack([rows, sub, up]).astype(numpy.uint8)
    cost = numpy.abs(candidates.astype(numpy.int8).astype(numpy.int32)).sum(axis=2)
    choice = cost.argmin(axis=0)
    filtered = candidates[choice, numpy.arange(height)]
    raw = numpy.concatenate([choice.astype(numpy.uint8)[:, None], filtered], axis=1).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description="Draw the routed layout with its signal layers, straps, SRAMs and chain channel.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, in order")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of the SRAMs")
    parser.add_argument("--macros", type=int, required=True, help="number of SRAMs that must be found")
    parser.add_argument("--channel", nargs=2, required=True, metavar=("BELOW", "ABOVE"),
                        help="the SRAMs just below and just above the chain channel")
    parser.add_argument("--pixel", type=float, default=0.2, help="um per pixel")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell", help="cell name for the title, where it is not the DEF's design")
    return parser.parse_args(argv)


def draw(arguments):
    layout = read_layout(arguments.def_path, arguments.lef + arguments.macro_lef)
    top = layout.top_cell()
    pixel = int(round(arguments.pixel / layout.dbu))
    die = top.bbox()

    # SRAMS AND CHANNEL
    outlines = macro_outlines(arguments.macro_lef)
    macros = {}
    for instance in top.each_inst():
        if instance.cell.name in outlines:
            macros[instance.property(1)] = outlines[instance.cell.name].transformed(instance.cplx_trans)
    if len(macros) != arguments.macros:
        raise PictureError(f"found {len(macros)} SRAMs, expected {arguments.macros}: {' '.join(sorted(macros))}")
    for name in arguments.channel:
        if name not in macros:
            raise PictureError(f"no SRAM named {name} beside the chain channel")
    below, above = (macros[name] for name in arguments.channel)
    if above.bottom <= below.top:
        raise PictureError(f"{arguments.channel[1]} does not stand above {arguments.channel[0]}")
    channel = db.Box(die.left, below.top, die.right, above.bottom)
    macro_region = db.Region()
    for box in macros.values():
        macro_region.insert(box)

    # CANVAS
    margin = 12 * pixel
    legend = 400 * pixel
    canvas = Canvas(db.Box(die.left - margin, die.bottom - margin, die.right + margin + legend, die.top + margin), pixel)
    canvas.paint(macro_region, MACRO_FILL)

    # SIGNAL LAYERS
    signals = {}
    for name, code in SIGNAL_LAYERS:
        signals[name] = layer_region(layout, name, ROUTING)
        canvas.blend(signal_alpha(canvas.coverage(signals[name])), code)

    # STRAPS
    # A strap is 2 um wide and the pairs repeat every 8.64 um, so filled
    # straps would hide half of the routing below them. Each is drawn as a
    # faint band with a solid edge.
    straps = {}
    for name, code in STRAP_LAYERS:
        straps[name] = layer_region(layout, name, SPECIAL)
        canvas.paint(straps[name], code, 0.1)
        canvas.paint(ring(straps[name], pixel), code, 0.9)

    canvas.paint(ring(db.Region(die), pixel), FRAME)

    # SRAM OUTLINES AND NAMES
    # The accumulators' names are wider than their macros, so they break
    # after the dot.
    canvas.paint(ring(macro_region, 2 * pixel), MACRO_EDGE)
    text = 12 * pixel
    for name, box in macros.items():
        lines = name.replace(".u_macro", "").replace(".", ".\n").split("\n")
        y = box.center().y + (len(lines) - 1) * text
        for line in lines:
            label(canvas, line, box.center().x, y, text, "centre")
            y -= 2 * text

    # CHAIN CHANNEL
    canvas.paint(dashed_box(channel, 2 * pixel, 6 * pixel), CHANNEL)
    label(canvas, "chain channel", die.center().x, channel.center().y, text, "centre")
    label(canvas, "chain in", below.left + 2 * pixel, channel.center().y, 10 * pixel)
    label(canvas, "chain out", die.right - (below.left - die.left) - 2 * pixel, channel.center().y, 10 * pixel, "right")

    # LEGEND
    x = die.right + margin + 16 * pixel
    y = die.top - 10 * pixel
    label(canvas, f"{arguments.cell or top.name} routed", x, y, 13 * pixel)
    y -= 24 * pixel
    label(canvas, f"{die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um", x, y, text)
    y -= 40 * pixel
    size = 22 * pixel
    step = 34 * pixel

    def swatch(y):
        return db.Region(db.Box(x, y - size // 2, x + size, y + size // 2))

    for name, code in SIGNAL_LAYERS:
        canvas.paint(swatch(y), code, SIGNAL_OPACITY)
        label(canvas, f"{name} signal", x + size + 12 * pixel, y, text)
        y -= step
    for name, code in STRAP_LAYERS:
        canvas.paint(swatch(y), code, 0.1)
        canvas.paint(ring(swatch(y), pixel), code, 0.9)
        label(canvas, f"{name} supply strap", x + size + 12 * pixel, y, text)
        y -= step
    canvas.paint(swatch(y), MACRO_FILL)
    canvas.paint(ring(swatch(y), 2 * pixel), MACRO_EDGE)
    label(canvas, "SRAM", x + size + 12 * pixel, y, text)
    y -= step
    canvas.paint(dashed_box(swatch(y).bbox(), 2 * pixel, 4 * pixel), CHANNEL)
    label(canvas, "chain channel", x + size + 12 * pixel, y, text)
    y -= step + 10 * pixel
    bar = int(round(10 / layout.dbu))
    canvas.paint(db.Region(db.Box(x, y - pixel, x + bar, y + pixel)), TEXT)
    label(canvas, "10 um", x + bar + 10 * pixel, y, text)

    # EACH SIGNAL LAYER ALONE
    # Small copies, three across, show what the blend hides of the lower
    # layers. Each pixel gives the layer's density over its own area.
    y -= 36 * pixel
    label(canvas, "each signal layer alone", x, y, text)
    y -= 30 * pixel
    gap = 10 * pixel
    shrink = -(-die.width() // ((legend - 2 * 16 * pixel - 2 * gap) // 3))
    small_columns = die.width() // (shrink * pixel)
    small_rows = die.height() // (shrink * pixel)
    for index, (name, code) in enumerate(SIGNAL_LAYERS):
        left = x + (index % 3) * (small_columns * pixel + gap)
        top_edge = y - (index // 3) * (small_rows * pixel + 3 * text)
        cover = coverage(signals[name], die.p1, shrink * pixel, small_columns, small_rows)
        canvas.blend(signal_alpha(cover) / SIGNAL_OPACITY, code, left, top_edge - text * 2)
        place = db.ICplxTrans(1.0 / shrink, 0, False, left, top_edge - text * 2 - small_rows * pixel)
        canvas.paint(ring(macro_region.transformed(place), pixel) + ring(db.Region(die).transformed(place), pixel), FRAME)
        label(canvas, name, left + small_columns * pixel // 2, top_edge, text, "centre")

    summary = [f"{len(macros)} SRAMs", f"channel at {channel.bottom * layout.dbu:.2f} to {channel.top * layout.dbu:.2f} um"]
    summary += [f"{name} {region.count()} shapes" for name, region in list(signals.items()) + list(straps.items())]
    return canvas, ", ".join(summary)


def main():
    arguments = parse_arguments()
    canvas, summary = draw(arguments)

    # OUTPUT
    # The picture is written beside its target and then renamed, so that a
    # failed run never leaves a partial file in its place.
    data = encode_png(canvas.pixels())
    partial = arguments.output + ".partial"
    with open(partial, "wb") as handle:
        handle.write(data)
    os.replace(partial, arguments.output)
    print(f"{arguments.output}: {canvas.columns} x {canvas.rows} px, {len(data)} bytes")
    print(summary)


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, RuntimeError) as error:
        print(f"picture_routed: {error}", file=sys.stderr)
        sys.exit(1)
