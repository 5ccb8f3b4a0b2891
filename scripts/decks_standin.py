#!/usr/bin/env python3
"""DRC and LVS of a GDS with the kit's own KLayout runners."""

import argparse
import collections
import os
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RUNNERS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"
MATCH = "Congratulations! Netlists match."
MISMATCH = "ERROR : Netlists don't match"


# The SRAM netlists share their bit cells, and KLayout stops on a subcircuit
# defined twice, so every repeat is dropped. A repeat that differs fails.
def merge(netlists, merged_path):
    kept = {}
    with open(merged_path, "w") as merged:
        for netlist in netlists:
            block = None
            for line in open(netlist):
                words = line.split()
                keyword = words[0].upper() if words else ""
                if keyword == ".SUBCKT":
                    name = words[1].upper()
                    block = []
                if block is None:
                    merged.write(line)
                    continue
                block.append(line)
                if keyword == ".ENDS":
                    text = "".join(block)
                    if name not in kept:
                        kept[name] = text
                        merged.write(text)
                    elif kept[name] != text:
                        sys.exit(f"{netlist}: subcircuit {name} defined again, differently")
                    block = None
            if block is not None:
                sys.exit(f"{netlist}: subcircuit {name} has no .ENDS")


def fresh(folder):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


def run(runner, options, log):
    command = [sys.executable, str(RUNNERS / runner)] + options
    with open(log, "w") as output:
        return subprocess.run(command, cwd=RUNNERS / Path(runner).parent, stdout=output, stderr=subprocess.STDOUT).returncode


def markers(report):
    count = collections.Counter()
    for _, element in ElementTree.iterparse(report):
        if element.tag == "item":
            count[element.findtext("category", "").strip("'")] += 1
            element.clear()
    return count


# The deck runs in one KLayout process, in tiles on several threads. The
# kit's runner starts a process per table in deep mode, and each of them
# spent half an hour on the top's well derivations alone.
def drc(gds, top, run_dir, threads, tables):
    folder = fresh(run_dir / "drc")
    deck = RUNNERS / "drc"
    switches = {
        "input": gds, "topcell": top, "report": folder / "drc.lyrdb", "log": folder / "drc.log",
        "run_mode": "tiling", "threads": threads, "tables": " ".join(tables or ["main"]),
        "drc_json": RUNNERS.parent / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
        "drc_json_default": deck / "rule_decks/sg13g2_tech_default.json",
        "precheck_drc": "false", "disable_extra_rules": "true", "density": "false", "density_sanity": "false",
        "no_offgrid": "false", "no_angle": "false", "no_recommended": "false"}
    for group in ("no_feol", "no_beol", "no_forbidden", "no_pin"):
        switches[group] = "true" if tables else "false"
    command = ["klayout", "-b", "-r", str(deck / "ihp-sg13g2.drc")]
    for name, value in switches.items():
        command += ["-rd", f"{name}={value}"]
    with open(folder / "klayout.log", "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode

    faults = []
    if status:
        faults.append(f"KLayout exit {status}")
    reports = sorted(folder.glob("*.lyrdb"))
    if not reports:
        faults.append("no .lyrdb written")
    count = collections.Counter()
    for report in reports:
        count += markers(report)

    total = sum(count.values())
    rules = ", ".join(f"{rule} {number}" for rule, number in count.most_common(6))
    line = f"{total} marker{'' if total == 1 else 's'}" + (f" ({rules})" if rules else "")
    return not faults and total == 0, "; ".join([line] + faults)


def lvs(gds, top, run_dir, netlists):
    folder = fresh(run_dir / "lvs")
    netlist = folder / "netlist.cdl"
    merge(netlists, netlist)
    status = run("lvs/run_lvs.py", [
        f"--layout={gds}", f"--netlist={netlist}", f"--topcell={top}", "--run_mode=deep",
        f"--run_dir={folder / 'run'}"], folder / "runner.log")

    # The runner's own summary says PASS when KLayout broke off, so only the
    # comparison's closing sentence in KLayout's log counts.
    log = folder / "run" / f"{gds.name.split('.')[0]}.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    if MATCH in text and status == 0:
        return True, "netlists match"
    if MISMATCH in text:
        return False, f"netlists don't match (see {log})"
    return False, f"no comparison result, runner exit {status} (see {folder / 'runner.log'})"


def report(deck, check, *arguments):
    start = time.time()
    verdict, detail = check(*arguments)
    print(f"{deck} {'PASS' if verdict else 'FAIL'} {arguments[1]}: {detail}, {(time.time() - start) / 60:.1f} min", flush=True)
    return verdict


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", type=Path)
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--run-dir", type=Path, required=True)
parser.add_argument("--threads", type=int, default=1, help="DRC threads")
parser.add_argument("--table", action="append", default=[], help="DRC table, such as metal1 (all by default)")
parser.add_argument("--drc", action="store_true")
parser.add_argument("--lvs", nargs="+", metavar="CDL", help="netlists to merge and compare with")
args = parser.parse_args()
if not args.drc and not args.lvs:
    parser.error("give --drc, --lvs or both")
if not args.gds.is_file():
    sys.exit(f"{args.gds}: no such GDS")
gds = args.gds.resolve()
run_dir = args.run_dir.resolve()

verdicts = []
if args.drc:
    verdicts.append(report("DRC", drc, gds, args.top, run_dir, args.threads, args.table))
if args.lvs:
    verdicts.append(report("LVS", lvs, gds, args.top, run_dir, [Path(netlist).resolve() for netlist in args.lvs]))
sys.exit(0 if all(verdicts) else 1)
