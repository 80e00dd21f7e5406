#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PASS_LINE = "BENCH PASS"
FAIL_WORDS = "BENCH FAIL"
TIMEOUT_STATUSES = (124, 137)


def run_name(words):
    return ",".join(word.lstrip("+") for word in words) or "plain"


# PLAN
def plan(args):
    design = json.loads(Path(args.design).read_text())
    entries = design["bench"]["plusargs"] or [""]
    seeds = [int(word) for word in args.seeds.split()]
    if not seeds:
        sys.exit("seed plan: SEEDS is empty")
    if len(set(seeds)) != len(seeds):
        sys.exit(f"seed plan: SEEDS repeats a seed: {args.seeds}")
    simulators = args.simulators.split()
    if not simulators:
        sys.exit("seed plan: no simulator named")

    out = Path(args.out)
    rows = []
    for simulator in simulators:
        folder = out / simulator
        folder.mkdir(parents=True, exist_ok=True)
        rules = []
        for index, entry in enumerate(entries, start=1):
            if re.search(r"[$#\\]", entry):
                sys.exit(f"seed plan: entry {index} holds a character that make would read: {entry}")
            words = [word for word in entry.split() if not word.startswith("+seed=")]
            for seed in seeds:
                log = folder / f"run{index:02d}_seed{seed}.log"
                plusargs = " ".join(words + [f"+seed={seed}", f"+period_ns={args.period_ns}"])
                rows.append((simulator, run_name(words), str(seed), str(log), plusargs))
                rules += [f"SEED_LOGS += {log}",
                          f"{log}: SEED := {seed}",
                          f"{log}: SEED_PLUSARGS := {plusargs}"]
        (folder / "runs.mk").write_text("\n".join(rules) + "\n")

    with open(out / "runs.tsv", "w") as table:
        table.write("simulator\trun\tseed\tlog\tplusargs\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"{len(entries)} runs at {len(seeds)} seeds in {len(simulators)} simulators: {len(rows)} runs")


# JUDGEMENT
def judge(log, own_lines, limit_s):
    if not log.exists():
        return "missing", "no log"
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    lines = [line for line in lines if line.strip() and not (own_lines and own_lines.search(line))]
    last = lines[-1] if lines else ""

    status_file = Path(f"{log}.status")
    status = status_file.read_text().strip() if status_file.exists() else ""
    if not status.isdigit():
        return "crash", f"no exit status, last line: {last or '(empty log)'}"
    status = int(status)

    if status in TIMEOUT_STATUSES:
        return "time-out", f"no end within {limit_s} s, last line: {last or '(empty log)'}"
    if any(FAIL_WORDS in line for line in lines):
        first = next((line for line in lines if line.startswith("ERROR")), None)
        return "fail", first or next(line for line in lines if FAIL_WORDS in line)
    if last != PASS_LINE:
        kind = "crash" if status else "fail"
        return kind, f"exit {status}, last line: {last or '(empty log)'}"
    if status:
        return "crash", f"exit {status} after {PASS_LINE}"
    return "pass", ""


# TABLE
def table(args):
    out = Path(args.out)
    plan_file = out / "runs.tsv"
    if not plan_file.exists():
        sys.exit(f"seed table: {plan_file} is missing, run the regression first")
    own = {}
    for item in args.own_lines:
        simulator, _, pattern = item.partition("=")
        own[simulator] = re.compile(pattern) if pattern else None

    rows = []
    with open(plan_file) as plan_table:
        next(plan_table)
        for line in plan_table:
            simulator, run, seed, log, _ = line.rstrip("\n").split("\t")
            result, reason = judge(Path(log), own.get(simulator), args.limit_s)
            rows.append((run, seed, simulator, result, reason))
    if not rows:
        sys.exit("seed table: the plan lists no run")

    with open(out / "table.tsv", "w") as result_table:
        result_table.write("run\tseed\tsimulator\tresult\tline\n")
        for row in rows:
            result_table.write("\t".join(row) + "\n")

    simulators = list(dict.fromkeys(row[2] for row in rows))
    runs = list(dict.fromkeys(row[0] for row in rows))
    passed = {}
    total = {}
    for run, _, simulator, result, _ in rows:
        total[run, simulator] = total.get((run, simulator), 0) + 1
        passed[run, simulator] = passed.get((run, simulator), 0) + (result == "pass")

    width = max(len(run) for run in runs + ["run"])
    print(f"{'run':<{width}}  " + "  ".join(f"{simulator:>10}" for simulator in simulators))
    for run in runs:
        cells = [f"{passed[run, simulator]}/{total[run, simulator]}" for simulator in simulators]
        print(f"{run:<{width}}  " + "  ".join(f"{cell:>10}" for cell in cells))
    cells = [f"{sum(passed[run, simulator] for run in runs)}/{sum(total[run, simulator] for run in runs)}"
             for simulator in simulators]
    print(f"{'all':<{width}}  " + "  ".join(f"{cell:>10}" for cell in cells))

    failures = [row for row in rows if row[3] != "pass"]
    for run, seed, simulator, result, reason in failures:
        print(f"{result.upper()}: {run} seed {seed} in {simulator}: {reason}")
    print(f"table: {out / 'table.tsv'}")
    print(f"{len(rows) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    plan_step = steps.add_parser("plan")
    plan_step.add_argument("--design", required=True)
    plan_step.add_argument("--seeds", required=True)
    plan_step.add_argument("--period-ns", required=True)
    plan_step.add_argument("--simulators", required=True)
    plan_step.add_argument("--out", required=True)
    table_step = steps.add_parser("table")
    table_step.add_argument("--out", required=True)
    table_step.add_argument("--limit-s", required=True)
    table_step.add_argument("--own-lines", action="append", default=[])
    args = parser.parse_args()
    if args.step == "plan":
        plan(args)
        return 0
    return table(args)


if __name__ == "__main__":
    sys.exit(main())
