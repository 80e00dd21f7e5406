#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# The views by the ending that follows the cell name, and the constraints
# of the modes, which keep their source names on both levels
CONTENTS = {
    ".gds": "layout of the routed macro merged with the cell layouts, without the SRAMs, which the kit has no layout of",
    ".lef": "abstract with the outline, signal pins, M9 supply straps and obstructions",
    "_ss.lib": "timing model at SS",
    "_tt.lib": "timing model at TT",
    "_ff.lib": "timing model at FF",
    ".v": "routed netlist with the scan chains",
    "_ss.spef": "parasitics for SS (all corners share one set of extraction rules)",
    "_tt.spef": "parasitics for TT (all corners share one set of extraction rules)",
    "_ff.spef": "parasitics for FF (all corners share one set of extraction rules)",
    ".sdc": "functional mode as the routed flow wrote it, with propagated clocks and the port budgets "
            "resolved to reference pins, so it stands alone",
    "_power.rpt": "power at TT and SS on the workload and idle windows, with the SRAM lines and the totals "
                  "that hold them as estimates",
}
MODE_CONTENTS = {
    "scu_func.sdc": "functional mode, the source constraints, which take at_mean_arrival from the sign-off's sdc.tcl",
    "scu_shift.sdc": "scan shift mode, the source constraints, which take at_mean_arrival from the sign-off's sdc.tcl",
}


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    rows = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            fail(f"{path} is missing")
        if path.name in MODE_CONTENTS:
            contents = MODE_CONTENTS[path.name]
        elif path.name.startswith(args.top) and path.name[len(args.top):] in CONTENTS:
            contents = CONTENTS[path.name[len(args.top):]]
        else:
            fail(f"{path.name} has no description in the manifest")
        if path.stat().st_size == 0:
            fail(f"{path} is empty")
        rows.append((path.name, path.stat().st_size, sha256(path), contents))

    # The commit is the one checked out when the hand-off was collected, and
    # every uncommitted change of the working tree is listed under it.
    lines = [f"# {args.top} hand-off", f"# commit\t{commit}"]
    if changes:
        lines.append(f"# working tree\t{len(changes)} uncommitted changes (git status --porcelain)")
        lines += [f"#\t{change}" for change in changes]
    else:
        lines.append("# working tree\tclean")
    lines.append("file\tbytes\tsha256\tcontents")
    lines += ["\t".join(str(field) for field in row) for row in rows]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"HANDOFF: {len(rows)} files, commit {commit[:12]}, "
          f"{'clean' if not changes else f'{len(changes)} uncommitted changes'}")


if __name__ == "__main__":
    main()
