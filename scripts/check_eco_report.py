#!/usr/bin/env python3
"""Checks that an ECO report shows a repair: violations before, none after,
a clean reroute and only new or resized cells moved."""

import re
import sys
from pathlib import Path

USAGE = "usage: check_eco_report.py REPORT"

ROWS = {
    "setup": "Worst setup slack (ns)",
    "setup_failing": "Setup violators",
    "hold": "Worst hold slack (ns)",
    "hold_failing": "Hold violators",
    "hold_slow": "Hold at slow (ns)",
    "hold_slow_failing": "Hold violators, slow",
    "slew": "Slew violators",
    "capacitance": "Capacitance violators",
    "fanout": "Fanout violators",
}
COUNTS = {
    "router": r"^Router violations: (\d+)$",
    "added": r"^Cells added: (\d+)$",
    "resized": r"^Cells resized: (\d+)$",
    "moved": r"^Other cells moved: (\d+)$",
    "rerouted": r"^Nets rerouted: (\d+)$",
}


def main(argv):
    if len(argv) != 2:
        print(USAGE)
        return 2
    try:
        text = Path(argv[1]).read_text()
    except OSError as error:
        print(f"FAIL cannot read the ECO report ({error})")
        return 1

    # Table of figures: before, after each round, and after the last
    before, after = {}, {}
    for name, label in ROWS.items():
        found = re.search(rf"^{re.escape(label)}((?:\s+-?[\d.]+){{2,}})$", text, re.MULTILINE)
        if not found:
            print(f"FAIL no before and after figures for '{label}'")
            return 1
        figures = [float(value) for value in found.group(1).split()]
        before[name], after[name] = figures[0], figures[-1]
    counts = {}
    for name, pattern in COUNTS.items():
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            print(f"FAIL no line for {name} in the report")
            return 1
        counts[name] = int(found.group(1))

    violations = ("setup_failing", "hold_failing", "hold_slow_failing", "slew", "capacitance", "fanout")
    results = [
        ("violations before", before["setup"] < 0 or before["hold"] < 0 or before["hold_slow"] < 0 or any(before[name] for name in violations),
         f"setup {before['setup']:g}, hold {before['hold']:g}, "
         + ", ".join(f"{name} {before[name]:g}" for name in violations)),
        ("none after", after["setup"] >= 0 and after["hold"] >= 0 and after["hold_slow"] >= 0 and not any(after[name] for name in violations),
         f"setup {after['setup']:g}, hold {after['hold']:g}, "
         + ", ".join(f"{name} {after[name]:g}" for name in violations)),
        ("cells added or resized", counts["added"] + counts["resized"] > 0,
         f"{counts['added']} added, {counts['resized']} resized"),
        ("no other cell moved", counts["moved"] == 0, f"{counts['moved']} moved"),
        ("nets rerouted", counts["rerouted"] > 0, f"{counts['rerouted']}"),
        ("router violations", counts["router"] == 0, f"{counts['router']}"),
    ]
    misses = 0
    for name, good, detail in results:
        print(f"{'pass' if good else 'FAIL':5} {name}: {detail}")
        misses += not good
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
