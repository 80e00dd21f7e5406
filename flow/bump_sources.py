#!/usr/bin/env python3
import argparse
import pathlib
import re

# BUMP GRID
# One copy's share of the accelerator's grid: by default three pads per rail
# along a row and five across, so the pitches divide the macro's width and
# height and every copy of the array sees the same bumps. A level may set
# other counts (SCU_BUMPS_ALONG, SCU_BUMPS_ACROSS). VSS pads sit half a
# pitch from VDD pads in both directions.
PADS_ALONG = 3
PADS_ACROSS = 5
PAD = 16.0
POINT_OFFSETS = (-8.0, -4.0, 0.0, 4.0, 8.0)
FLOW = pathlib.Path(__file__).resolve().parent


def config_numbers(config, name, default=None):
    text = config.read_text()
    found = re.search(rf"^export\s+{name}\s*[:?]?=\s*(.+)$", text, re.MULTILINE)
    if not found:
        if default is not None:
            return default
        raise SystemExit(f"{config} does not set {name}")
    return [float(word) for word in found.group(1).split()]


def m9_straps(config):
    own = config_numbers(config, "SCU_M9_STRAPS", [])
    if own:
        values = own
    else:
        text = (FLOW / "pdn.tcl").read_text()
        found = re.search(r"^set m9_straps \{([\d. ]+)\}$", text, re.MULTILINE)
        if not found:
            raise SystemExit("flow/pdn.tcl sets no m9_straps")
        values = [float(word) for word in found.group(1).split()]
    if len(values) != 4:
        raise SystemExit(f"M9 straps {values}: width, spacing, pitch and offset expected")
    return dict(zip(("width", "spacing", "pitch", "offset"), values))


def strips(first, pitch, limit):
    position = first
    while position < limit:
        yield round(position, 3)
        position += pitch


def sources(net, width, height, straps, core, along, across):
    core_left, core_bottom, _, core_top = core
    pitch_x = width / along
    pitch_y = height / across
    # The grid's first strap is VSS, and VDD follows one width and spacing on.
    first_strap = core_left + straps["offset"]
    vdd_first = first_strap + straps["width"] + straps["spacing"]
    if net == "VDD":
        first_strap = vdd_first
    strap_centres = list(strips(first_strap, straps["pitch"], width))
    # The first VDD pad stands between the two VDD straps whose midpoint is
    # nearest a quarter pitch, and VSS pads half a pitch further on, so
    # that every pad of either rail covers two straps where the pitches
    # allow it.
    midpoints = [centre + straps["pitch"] / 2 for centre in strips(vdd_first, straps["pitch"], width)]
    first_pad = min(midpoints, key=lambda middle: abs(middle - 0.25 * pitch_x))
    share = 0.25 if net == "VDD" else 0.75
    if net == "VSS":
        first_pad += pitch_x / 2
    points = []
    pads = 0
    for x in strips(round(first_pad, 3), pitch_x, width):
        under = [s for s in strap_centres if abs(s - x) <= (PAD - straps["width"]) / 2]
        if len(under) < 2:
            raise SystemExit(f"the {net} pad at x = {x} covers {len(under)} strap of its rail, two needed")
        for y in strips(share * pitch_y, pitch_y, height):
            if x - PAD / 2 < 0 or x + PAD / 2 > width or y - PAD / 2 < 0 or y + PAD / 2 > height:
                raise SystemExit(f"the {net} pad at ({x}, {y}) crosses the outline")
            pads += 1
            # The straps end at the core's edges, and a pad near the north
            # or south edge feeds them only where it covers them.
            for strap in under:
                for offset in POINT_OFFSETS:
                    if core_bottom <= y + offset <= core_top:
                        points.append((strap, round(y + offset, 3)))
    if pads != along * across:
        raise SystemExit(f"{pads} {net} pads in the outline, {along * across} expected")
    return points, pitch_x, pitch_y


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of the sign-off configuration for the bump grid.")
    parser.add_argument("--config", type=pathlib.Path, default=FLOW / "config.mk",
                        help="the level's flow settings, which give DIE_AREA and CORE_AREA")
    arguments = parser.parse_args()
    _, _, width, height = config_numbers(arguments.config, "DIE_AREA")
    core = config_numbers(arguments.config, "CORE_AREA")
    along = int(config_numbers(arguments.config, "SCU_BUMPS_ALONG", [PADS_ALONG])[0])
    across = int(config_numbers(arguments.config, "SCU_BUMPS_ACROSS", [PADS_ACROSS])[0])
    straps = m9_straps(arguments.config)
    print("# Written by flow/bump_sources.py from the bump grid of the integration notes.")
    print("[power]")
    for net in ("VDD", "VSS"):
        points, pitch_x, pitch_y = sources(net, width, height, straps, core, along, across)
        print(f"# {net}: pads every {pitch_x:.2f} x {pitch_y:.3f} um")
        print(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            row = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points[start:start + 5])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
