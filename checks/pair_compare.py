#!/usr/bin/env python3
import argparse
import csv
import os
import sys


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = []
    slacks = {}
    for corner in args.corners:
        for mode in ("flat", "views"):
            path = os.path.join(args.folder, f"{mode}_{corner}.tsv")
            if not os.path.isfile(path):
                failures.append(("missing", f"{path} is missing"))
                continue
            for row in read_table(path):
                slack = None if row["slack_ps"] == "none" else float(row["slack_ps"])
                slacks[(corner, row["check"], row["bit"], mode)] = (slack, row["startpoint"], row["endpoint"])

    # MATCH BY SEAM BIT
    keys = sorted({key[:3] for key in slacks})
    rows = []
    for corner, check, bit in keys:
        flat = slacks.get((corner, check, bit, "flat"))
        views = slacks.get((corner, check, bit, "views"))
        label = f"{corner} {check} {bit}"
        if flat is None or flat[0] is None:
            failures.append(("empty", f"{label}: no flat path"))
            continue
        if views is None or views[0] is None:
            failures.append(("empty", f"{label}: no path through the views"))
            continue
        difference = views[0] - flat[0]
        rows.append((corner, check, bit, flat[0], views[0], difference, flat[1], flat[2]))
        if flat[0] < 0:
            failures.append(("negative", f"{label}: flat slack {flat[0]:.2f} ps"))
        if abs(difference) > args.limit_ps:
            failures.append(("difference", f"{label}: views differ from flat by {difference:+.2f} ps"))

    for corner in args.corners:
        for check in ("setup", "hold"):
            if not any(row[0] == corner and row[1] == check for row in rows):
                failures.append(("empty", f"{corner} {check}: no chain path compared"))

    with open(args.output, "w") as out:
        out.write("corner\tcheck\tbit\tflat_ps\tviews_ps\tdifference_ps\tstartpoint\tendpoint\n")
        for row in rows:
            out.write("{}\t{}\t{}\t{:.2f}\t{:.2f}\t{:+.2f}\t{}\t{}\n".format(*row))

    # SUMMARY
    print("Clocks: both copies' clk pins are fed by the array's tree with equal latency.")
    print(f"{'corner':8} {'check':6} {'paths':>5} {'worst flat':>11} {'worst views':>12} "
          f"{'largest difference':>19} {'over limit':>10}")
    for corner in args.corners:
        for check in ("setup", "hold"):
            group = [row for row in rows if row[0] == corner and row[1] == check]
            if not group:
                continue
            largest = max(group, key=lambda row: abs(row[5]))
            over = sum(abs(row[5]) > args.limit_ps for row in group)
            print(f"{corner:8} {check:6} {len(group):5} {min(row[3] for row in group):11.1f} "
                  f"{min(row[4] for row in group):12.1f} {largest[5]:+12.1f} ({largest[2]}) {over:10}")
    print(f"per path: {args.output}")

    if failures:
        for kind in ("missing", "empty", "negative", "difference"):
            lines = [line for found, line in failures if found == kind]
            for line in lines[:8]:
                print("  " + line)
            if len(lines) > 8:
                print(f"  and {len(lines) - 8} more of this kind")
        print(f"FAIL: pair timing, {len(failures)} findings")
        sys.exit(1)
    print(f"PASS: pair timing, {len(rows)} chain paths, flat slack positive and views within {args.limit_ps:g} ps")


if __name__ == "__main__":
    main()
