#!/usr/bin/env python3
import argparse
import csv
import os
import sys

CHECKS = ("setup", "hold")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--offsets", nargs="+", type=float, required=True)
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
                try:
                    offset = float(row["offset_ps"])
                    slack = None if row["slack_ps"] == "none" else float(row["slack_ps"])
                except (KeyError, TypeError, ValueError):
                    failures.append(("missing", f"{path}: unreadable row {row}"))
                    continue
                slacks[(offset, corner, row["check"], row["bit"], mode)] = (slack, row["startpoint"], row["endpoint"])

    # MATCH BY OFFSET AND SEAM BIT
    keys = sorted({key[:4] for key in slacks})
    rows = []
    for offset, corner, check, bit in keys:
        flat = slacks.get((offset, corner, check, bit, "flat"))
        views = slacks.get((offset, corner, check, bit, "views"))
        label = f"offset {offset:+g} {corner} {check} {bit}"
        if offset not in args.offsets:
            failures.append(("empty", f"{label}: offset was not asked for"))
            continue
        if flat is None or flat[0] is None:
            failures.append(("empty", f"{label}: no flat path"))
            continue
        if views is None or views[0] is None:
            failures.append(("empty", f"{label}: no path through the views"))
            continue
        difference = views[0] - flat[0]
        rows.append((offset, corner, check, bit, flat[0], views[0], difference, flat[1], flat[2]))
        if abs(difference) > args.limit_ps:
            failures.append(("difference", f"{label}: views differ from flat by {difference:+.2f} ps"))

    for offset in args.offsets:
        for corner in args.corners:
            for check in CHECKS:
                if not any(row[:3] == (offset, corner, check) for row in rows):
                    failures.append(("empty", f"offset {offset:+g} {corner} {check}: no chain path compared"))

    with open(args.output, "w") as out:
        out.write("offset_ps\tcorner\tcheck\tbit\tflat_ps\tviews_ps\tdifference_ps\tstartpoint\tendpoint\n")
        for row in rows:
            out.write("{:g}\t{}\t{}\t{}\t{:.2f}\t{:.2f}\t{:+.2f}\t{}\t{}\n".format(*row))

    # SUMMARY
    # A path fails on a negative slack in either analysis. The worst path of
    # each group is the one with the lowest of its two slacks.
    print("Clocks: the east copy's clk pin is offset from the west copy's by a source latency (negative is early).")
    print(f"{'offset':>6} {'corner':6} {'check':5} {'paths':>5} {'worst flat':>10} {'worst views':>11} "
          f"{'worst path':16} {'largest difference':>24} {'over limit':>10}")
    for offset in args.offsets:
        for corner in args.corners:
            for check in CHECKS:
                group = [row for row in rows if row[:3] == (offset, corner, check)]
                if not group:
                    continue
                worst = min(group, key=lambda row: min(row[4], row[5]))
                largest = max(group, key=lambda row: abs(row[6]))
                over = sum(abs(row[6]) > args.limit_ps for row in group)
                difference = f"{largest[6]:+.1f} ({largest[3]})"
                print(f"{offset:+6g} {corner:6} {check:5} {len(group):5} {min(row[4] for row in group):10.1f} "
                      f"{min(row[5] for row in group):11.1f} {worst[3]:16} {difference:>24} {over:10}")
                if min(worst[4], worst[5]) < 0:
                    negative = sum(min(row[4], row[5]) < 0 for row in group)
                    failures.append(("negative",
                                     f"offset {offset:+g} {corner} {check}: {negative} of {len(group)} paths negative, "
                                     f"worst {worst[3]} flat {worst[4]:.2f} ps, views {worst[5]:.2f} ps, "
                                     f"from {worst[7]} to {worst[8]}"))
    print(f"per path: {args.output}")

    if failures:
        for kind in ("missing", "empty", "negative", "difference"):
            lines = [line for found, line in failures if found == kind]
            limit = len(lines) if kind == "negative" else 8
            for line in lines[:limit]:
                print("  " + line)
            if len(lines) > limit:
                print(f"  and {len(lines) - limit} more of this kind")
        print(f"FAIL: pair timing, {len(failures)} findings")
        sys.exit(1)
    offsets = ", ".join(f"{offset:+g}" for offset in args.offsets)
    print(f"PASS: pair timing, {len(rows)} chain paths at east clock offsets of {offsets} ps, "
          f"slack positive and views within {args.limit_ps:g} ps of flat")


if __name__ == "__main__":
    main()
