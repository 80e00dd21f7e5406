#!/usr/bin/env python3
import argparse

# BUMP GRID
# One copy's share of the accelerator's grid. The pitches divide the macro's
# width and height, so every copy of the array sees the same bumps.
WIDTH = 138.24
HEIGHT = 259.20
PITCH_X = 46.08
PITCH_Y = 51.84
PAD = 16.0
FIRST_BUMP = {"VDD": (11.52, 12.96), "VSS": (34.56, 38.88)}

# M9 STRAPS
STRAP_PITCH = 8.64
STRAP_WIDTH = 2.0
FIRST_STRAP = {"VDD": 6.34, "VSS": 2.02}
POINT_OFFSETS = (-8.0, -4.0, 0.0, 4.0, 8.0)


def strips(first, pitch, limit):
    position = first
    while position < limit:
        yield round(position, 2)
        position += pitch


def sources(net):
    first_x, first_y = FIRST_BUMP[net]
    straps = list(strips(FIRST_STRAP[net], STRAP_PITCH, WIDTH))
    points = []
    for x in strips(first_x, PITCH_X, WIDTH):
        under = [s for s in straps if abs(s - x) < (PAD + STRAP_WIDTH) / 2]
        if not under:
            raise SystemExit(f"no {net} strap under the bump at x = {x}")
        for y in strips(first_y, PITCH_Y, HEIGHT):
            if x - PAD / 2 < 0 or x + PAD / 2 > WIDTH or y - PAD / 2 < 0 or y + PAD / 2 > HEIGHT:
                raise SystemExit(f"the {net} pad at ({x}, {y}) crosses the outline")
            for strap in under:
                for offset in POINT_OFFSETS:
                    points.append((strap, round(y + offset, 2)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of signoff/scu.toml for the bump grid.")
    parser.parse_args()
    print("# Written by flow/bump_sources.py from the bump grid of the integration notes.")
    print("[power]")
    for net in ("VDD", "VSS"):
        points = sources(net)
        print(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            row = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points[start:start + 5])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
