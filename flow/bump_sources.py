#!/usr/bin/env python3
import argparse
import pathlib
import re

# BUMP GRID
# One copy's share of the accelerator's grid: three pads per rail along a
# row and five across, so the pitches divide the macro's width and height
# and every copy of the array sees the same bumps. VSS pads sit half a
# pitch from VDD pads in both directions.
PADS_ALONG = 3
PADS_ACROSS = 5
PAD = 16.0
POINT_OFFSETS = (-8.0, -4.0, 0.0, 4.0, 8.0)
FLOW = pathlib.Path(__file__).resolve().parent


def config_numbers(config, name):
    text = config.read_text()
    found = re.search(rf"^export\s+{name}\s*[:?]?=\s*(.+)$", text, re.MULTILINE)
    if not found:
        raise SystemExit(f"{config} does not set {name}")
    return [float(word) for word in found.group(1).split()]


def m9_straps():
    text = (FLOW / "pdn.tcl").read_text()
    found = re.search(r"^add_pdn_stripe -grid core -layer M9 (.+)$", text, re.MULTILINE)
    if not found:
        raise SystemExit("flow/pdn.tcl has no M9 stripe of the core grid")
    options = dict(re.findall(r"-(\w+) ([\d.]+)", found.group(1)))
    for key in ("width", "spacing", "pitch", "offset"):
        if key not in options:
            raise SystemExit(f"the M9 stripe of flow/pdn.tcl has no -{key}")
    return {key: float(value) for key, value in options.items()}


def strips(first, pitch, limit):
    position = first
    while position < limit:
        yield round(position, 3)
        position += pitch


def sources(net, width, height, straps, core_left):
    pitch_x = width / PADS_ALONG
    pitch_y = height / PADS_ACROSS
    # The grid's first strap is VSS, and VDD follows one width and spacing on.
    first_strap = core_left + straps["offset"]
    if net == "VDD":
        first_strap += straps["width"] + straps["spacing"]
    strap_centres = list(strips(first_strap, straps["pitch"], width))
    share = 0.25 if net == "VDD" else 0.75
    points = []
    pads = 0
    for x in strips(share * pitch_x, pitch_x, width):
        under = [s for s in strap_centres if abs(s - x) <= (PAD - straps["width"]) / 2]
        if len(under) < 2:
            raise SystemExit(f"the {net} pad at x = {x} covers {len(under)} strap of its rail, two needed")
        for y in strips(share * pitch_y, pitch_y, height):
            if x - PAD / 2 < 0 or x + PAD / 2 > width or y - PAD / 2 < 0 or y + PAD / 2 > height:
                raise SystemExit(f"the {net} pad at ({x}, {y}) crosses the outline")
            pads += 1
            for strap in under:
                for offset in POINT_OFFSETS:
                    points.append((strap, round(y + offset, 3)))
    if pads != PADS_ALONG * PADS_ACROSS:
        raise SystemExit(f"{pads} {net} pads in the outline, {PADS_ALONG * PADS_ACROSS} expected")
    return points, pitch_x, pitch_y


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of the sign-off configuration for the bump grid.")
    parser.add_argument("--config", type=pathlib.Path, default=FLOW / "config.mk",
                        help="the level's flow settings, which give DIE_AREA and CORE_AREA")
    arguments = parser.parse_args()
    _, _, width, height = config_numbers(arguments.config, "DIE_AREA")
    core_left = config_numbers(arguments.config, "CORE_AREA")[0]
    straps = m9_straps()
    print("# Written by flow/bump_sources.py from the bump grid of the integration notes.")
    print("[power]")
    for net in ("VDD", "VSS"):
        points, pitch_x, pitch_y = sources(net, width, height, straps, core_left)
        print(f"# {net}: pads every {pitch_x:.2f} x {pitch_y:.3f} um")
        print(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            row = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points[start:start + 5])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
