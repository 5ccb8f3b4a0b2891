#!/usr/bin/env python3
"""Holds a level's routed flow results to zero router violations, zero wiring
faults and non-negative slack, unless signoff/pending lists the miss. Where the
ECO stage rerouted, its router violations count as well."""

import re
import sys
from pathlib import Path

USAGE = "usage: check_flow_results.py LEVEL BUILD_DIR PENDING"


def last_number(text, pattern):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        return None
    return float(found[-1])


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main(argv):
    if len(argv) != 4:
        print(USAGE)
        return 2
    level, build, pending = argv[1], Path(argv[2]), argv[3]
    listed = pending_keys(pending) if Path(pending).exists() else set()

    # Logs of the routing and finishing steps, and the ECO's report
    try:
        route_log = (build / "logs" / "route.log").read_text()
        finish_log = (build / "logs" / "finish.log").read_text()
        eco_report = (build / "reports" / "4_eco.rpt").read_text()
    except OSError as error:
        print(f"FAIL {level}: cannot read the flow's logs and reports ({error})")
        return 1

    figures = {
        "drc": last_number(route_log, r"Number of violations = (\d+)"),
        "wiring": last_number(finish_log, r"wiring faults (\d+)"),
        "setup": last_number(finish_log, r"worst slack max (-?[\d.]+)"),
        "hold": last_number(finish_log, r"worst slack min (-?[\d.]+)"),
    }
    bounds = {"drc": "== 0", "wiring": "== 0", "setup": ">= 0", "hold": ">= 0"}

    # An ECO that found nothing to fix left the routing as it was.
    misses = 0
    if "Nothing to fix" in eco_report:
        print(f"pass  {level} eco: nothing to fix")
    else:
        figures["eco_drc"] = last_number(eco_report, r"^Router violations: (\d+)$")
        bounds["eco_drc"] = "== 0"
    if "Complete detail routing" not in route_log:
        print(f"FAIL {level}: detailed routing did not complete")
        misses += 1
    for name, value in figures.items():
        key = f"flow_{level}_{name}"
        if value is None:
            print(f"FAIL {level} {name}: no figure in the logs or reports")
            misses += 1
            continue
        good = value == 0 if bounds[name] == "== 0" else value >= 0
        if good:
            verdict = "pass"
        elif key in listed:
            verdict = "open (listed in signoff/pending)"
        else:
            verdict = "FAIL"
            misses += 1
        print(f"{verdict:5} {level} {name} {value:g} (bound {bounds[name]})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
