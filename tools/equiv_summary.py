#!/usr/bin/env python3
import json
import sys


def fail(message):
    sys.exit(f"EQUIVALENCE FAIL: {message}")


def main():
    if len(sys.argv) != 2:
        fail("give the checker's report.json")
    path = sys.argv[1]
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")

    try:
        verdict = report["verdict"]
        comparable = report["comparison"]["compare_points_comparable"]
        compared = report["comparison"]["compare_points_compared"]
        counted = report["counted"]
        unproven = sum(design["compare_points"][key] for design in report["designs"]
                       for key in ("open", "agreed_open", "broken"))
        dropped = sum(counted["instances_dropped"])
        golden = next(design for design in report["designs"] if design["role"] == "golden")["compare_points"]
        wall = report["resources"]["wall_s"]
        threads = report["resources"]["hardware_threads"]
    except (KeyError, TypeError, StopIteration) as error:
        fail(f"{path} lacks {error}")

    line = (f"{compared} of {comparable} compare points ({golden['top_outputs']} outputs, "
            f"{golden['sequential_inputs']} sequential cell inputs, {counted['box_pins_compared']} macro pins), "
            f"{unproven} unproven, {dropped} cells dropped, "
            f"{wall:.1f} s on {threads} threads")
    # An exit of 0 already means all of this. The report is read again so
    # that the counts reach the make log, and a report that disagrees fails.
    if verdict != "EQUIVALENT" or compared == 0 or compared != comparable or unproven or dropped:
        fail(f"verdict {verdict}, {line}")
    print(f"EQUIVALENCE PASS: {line}")


if __name__ == "__main__":
    main()
