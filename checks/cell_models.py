#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule\b", re.M | re.S)
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--out", required=True, help="Verilog of the other flavours")
    parser.add_argument("--list", required=True, help="file list for the simulator")
    args = parser.parse_args()

    kit = Path(args.kit)
    kit_files = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in kit_files if not path.is_file()]
    if len(kit_files) < 6 or missing:
        sys.exit(f"cell models missing in {kit}: {missing or 'no RVT files'}")

    # RVT MODULES
    modules = {}
    for path in kit_files:
        for match in MODULE.finditer(path.read_text()):
            modules[match.group(1)] = match.group(0)

    # CELLS OF THE NETLISTS
    used = set()
    for netlist in args.netlist:
        text = Path(netlist).read_text()
        used.update(CELL.findall(text))
    if not used:
        sys.exit("no ASAP7 cell found in " + " ".join(args.netlist))

    # OTHER FLAVOURS
    # The kit has Verilog for its RVT cells only. LVT and SLVT cells have the
    # same function, so they get the RVT module under their own name.
    written = []
    unknown = []
    for cell in sorted(used):
        rvt = FLAVOUR.sub("_ASAP7_75t_R", cell)
        if rvt not in modules:
            unknown.append(cell)
        elif cell != rvt:
            written.append(modules[rvt].replace(rvt, cell, 1))
    if unknown:
        sys.exit("no model for cells: " + " ".join(unknown))

    Path(args.out).write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(written) + "\n")
    Path(args.list).write_text("".join(f"{path}\n" for path in kit_files) + f"{args.out}\n")
    print(f"{len(used)} cell types, {len(written)} modelled from their RVT twin")


if __name__ == "__main__":
    main()
