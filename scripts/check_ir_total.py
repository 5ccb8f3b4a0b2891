#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, from each level's sign-off report."""

import argparse
import json
import re
import sys

SUPPLY_MV = 1200.0
LIMIT_MV = 36.0


def rail_drops(path):
    """The level's name and {rail: drop in mV} from the ir check of one report.json."""
    with open(path) as stream:
        report = json.load(stream)
    level = report.get("name") or path
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"the ir check in {path} is '{check.get('status')}', not measured")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        text = item.get("text", "")
        millivolts = re.search(r"([0-9.]+(?:[eE][-+]?\d+)?) mV\b", text)
        percent = re.match(r"\s*([0-9.]+(?:[eE][-+]?\d+)?) %", text)
        if millivolts:
            drops[rail] = float(millivolts.group(1))
        elif percent:
            drops[rail] = float(percent.group(1)) / 100 * SUPPLY_MV
        else:
            raise ValueError(f"{path}: no drop figure in item {name}: '{text}'")
    if not drops:
        raise ValueError(f"{path}: the ir check has no drop/RAIL items")
    return level, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="report.json", help="one sign-off report for each level")
    parser.add_argument("--limit-mv", type=float, default=LIMIT_MV)
    args = parser.parse_args()

    levels = dict(rail_drops(path) for path in args.reports)
    if len(levels) != len(args.reports):
        raise ValueError("two reports are of the same level")
    width = max(len(level) for level in levels) + 2
    rails = sorted(set().union(*levels.values()))
    failed = False
    print(f"{'rail':<8}" + "".join(f"{level:>{width}}" for level in levels) + f"{'total':>9}{'limit':>8}  (mV)")
    for rail in rails:
        missing = [level for level, drops in levels.items() if rail not in drops]
        if missing:
            print(f"{rail:<8}no drop figure in {', '.join(missing)}")
            failed = True
            continue
        total = sum(drops[rail] for drops in levels.values())
        over = total > args.limit_mv
        failed |= over
        print(f"{rail:<8}" + "".join(f"{drops[rail]:>{width}.2f}" for drops in levels.values())
              + f"{total:>9.2f}{args.limit_mv:>8.1f}" + ("  over" if over else ""))
    print(f"IR TOTAL {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_ir_total: {error}", file=sys.stderr)
        print("IR TOTAL FAIL")
        sys.exit(2)
