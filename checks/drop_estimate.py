#!/usr/bin/env python3
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"DROP ESTIMATE FAIL: {message}")
    sys.exit(1)


def read_json(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be read: {error}")


# LIMITS
# The limits give the SRAM figures at 1.06 GHz, the frequency of their own
# core clock, whose period is read here.
def read_limits(path):
    if not path.is_file():
        fail(f"{path} is missing")
    limits = tomllib.loads(path.read_text())
    drop_pct = limits.get("limits", {}).get("ir_drop_pct")
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    if not isinstance(drop_pct, (int, float)):
        fail(f"{path} gives no ir_drop_pct under [limits]")
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        fail(f"{path} gives no single period_ns for clk in the mode func")
    return float(drop_pct), float(periods[0])


# SIGN-OFF RUN
# The supply comes from the worst rail's figures, in mV and in percent.
def read_report(path):
    report = read_json(path)
    figures = report.get("figures", {})
    ir = report.get("checks", {}).get("ir", {})
    if ir.get("status") not in ("pass", "fail"):
        fail(f"{path}: the drop check did not run (status {ir.get('status')})")
    names = {item.get("name") for item in ir.get("items", [])}
    for rail in RAILS:
        if f"drop/{rail}" not in names:
            fail(f"{path}: the drop check has no result for {rail}")
    try:
        supply_mv = float(figures["ir_drop_mv"]) / float(figures["ir_drop_pct"]) * 100
        period_ns = float(figures["period_clk_ns"])
    except (KeyError, TypeError, ValueError, ZeroDivisionError):
        fail(f"{path} lacks ir_drop_mv, ir_drop_pct or period_clk_ns among its figures")
    return report.get("verdict", "unknown"), ir["status"], supply_mv, period_ns


# Worst drop of one rail, against the supply for VDD and against ground for
# VSS, over every node of the voltage file.
def worst_drop(path, rail, supply_mv):
    if not path.is_file():
        fail(f"{path} is missing")
    worst = None
    with path.open(newline="") as file:
        rows = csv.reader(file)
        if next(rows, None) != COLUMNS:
            fail(f"{path} does not start with the columns {','.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS) or row[1] != rail:
                fail(f"{path}, line {number}: '{','.join(row)}' cannot be read as a {rail} node")
            try:
                volts = float(row[5])
            except ValueError:
                fail(f"{path}, line {number}: voltage '{row[5]}' is not a number")
            drop_mv = supply_mv - 1e3 * volts if rail == "VDD" else 1e3 * volts
            if worst is None or drop_mv > worst[0]:
                worst = (drop_mv, row[0], row[3], row[4])
    if worst is None:
        fail(f"{path} has no nodes")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--period-ns", required=True, type=float, help="core clock period")
    parser.add_argument("--share-pct", required=True, type=float, help="the macro's share of the drop limit")
    args = parser.parse_args()

    folder = Path(args.signoff)
    limit_pct, sram_period_ns = read_limits(Path(args.limits))
    verdict, status, supply_mv, signoff_period_ns = read_report(folder / "report.json")
    if args.period_ns <= 0:
        fail(f"core period {args.period_ns} ns")
    if not 0 < args.share_pct <= limit_pct:
        fail(f"share {args.share_pct}% is not within the limit of {limit_pct:g}%")

    # SCALE
    # Sign-off drew the SRAMs at the limits' figures and the cells at its own
    # period. Drop is linear in the currents, so the larger of the two ratios
    # to our period bounds every node.
    scale = max(sram_period_ns, signoff_period_ns) / args.period_ns

    print(f"sign-off run {folder}: verdict {verdict}, drop check {status}, "
          f"clk at {signoff_period_ns:.3f} ns, supply {supply_mv / 1e3:.3f} V")
    print(f"SRAM figures at {sram_period_ns:.3f} ns, core clock {args.period_ns:.3f} ns, scale {scale:.4f}")
    print(f"{'rail':<6}{'sign-off':>12}{'':>8}{'estimate':>12}{'':>8}{'share':>8}{'limit':>8}  worst node")
    over = []
    for rail in RAILS:
        drop_mv, instance, x, y = worst_drop(folder / "ir" / f"{rail}.voltage.csv", rail, supply_mv)
        drop_pct = 100 * drop_mv / supply_mv
        print(f"{rail:<6}{drop_pct:>9.3f}%{drop_mv:>7.1f} mV{scale * drop_pct:>9.3f}%{scale * drop_mv:>7.1f} mV"
              f"{args.share_pct:>7.2f}%{limit_pct:>7.2f}%  {instance} ({x}, {y})")
        if scale * drop_pct > args.share_pct:
            over.append(f"{rail} at {scale * drop_pct:.3f}%")

    if over:
        fail(f"{' and '.join(over)}, above the macro's share of {args.share_pct:g}%")
    print(f"DROP ESTIMATE PASS: both rails within the macro's share of {args.share_pct:g}% "
          f"of the {limit_pct:g}% limit")


if __name__ == "__main__":
    main()
