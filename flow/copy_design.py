#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Points a copied design description at the copy's own files.")
    parser.add_argument("--design", required=True, help="design.json inside the copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.design)
    design = json.loads(path.read_text())
    prefix = arguments.prefix.rstrip("/") + "/"
    bench = design["bench"]
    design["files"] = [prefix + name for name in design["files"]]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    # The bench opens its cases from the project's root.
    cases = f"+cases={prefix}tests/cases/"
    bench["plusargs"] = [f"{entry} {cases}".strip() for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = prefix + design[key]
    for name in design["files"] + bench["files"] + bench["data"] + [design["spec"], design["model"]]:
        if not pathlib.Path(name).exists():
            print(f"copy_design: {name} is missing")
            return 1
    path.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
