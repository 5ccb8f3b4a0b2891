#!/usr/bin/env python3
"""Cell, SRAM and die areas of both levels against the starting utilization.

usage: outline_figures.py [--build DIR] [--def LEVEL=PATH]
"""

import math
import os
import re
import sys
from pathlib import Path

from check_floorplan import (PARTITION, SPARE, TARGET_UTILIZATION, TOP, Unreadable, polygon_area,
                             read_lef, read_settings, unescape)

LEVELS = (PARTITION, TOP)
SITE = 0.48
GCELL = 7.2  # the router's gcell, 15 Metal2 pitches
ROW = 3.78
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\($")


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


# Kit and partition views

def kit_lefs(levels_settings, partition_lef):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Unreadable("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    paths = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    srams = sorted({name for settings in levels_settings.values() for name in settings.get("macros", [])})
    if not srams:
        raise Unreadable("no SRAM masters in the levels' settings")
    paths += [kit / "sg13g2_sram" / "lef" / f"{name}.lef" for name in srams]
    paths.append(partition_lef)
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path} is missing")
    return read_lef(paths)


def area_of(macro):
    width, height = macro["size"]
    return width * height


# Synthesis report and netlist

def read_synthesis_report(path, level):
    """Counts and areas by master from the report's cell table, every line accounted for."""
    table, total, chip = {}, None, None
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text == f"=== {level} ===":
            inside = True
            continue
        if not inside or not text or text.endswith("- ports") or text.endswith("- port bits"):
            continue
        if text.startswith("of which used for sequential elements"):
            continue
        match = re.fullmatch(r"(\d+)\s+([\d.]+)\s+(\S+)", text)
        chip_line = re.fullmatch(r"Chip area for module '\\?(\S+)':\s+([\d.]+)", text)
        if match and match.group(3) == "cells":
            total = (int(match.group(1)), float(match.group(2)))
        elif match:
            table[match.group(3)] = (int(match.group(1)), float(match.group(2)))
        elif chip_line and chip_line.group(1) == level:
            chip = float(chip_line.group(2))
        else:
            raise Unreadable(f"{path}:{number}: cannot parse '{text}'")
    if total is None or chip is None or not table:
        raise Unreadable(f"{path}: no cell table or chip area for {level}")
    if sum(count for count, _ in table.values()) != total[0] or abs(sum(a for _, a in table.values()) - chip) > 0.5:
        raise Unreadable(f"{path}: the cell lines do not add up to {total[0]} cells and {chip} um2")
    return table


def read_netlist(path, macros):
    instances = {}
    for number, line in enumerate(Path(path).open(), 1):
        match = INSTANCE.match(line)
        if not match or match.group(1) == "module":
            continue
        master, name = match.groups()
        if master not in macros:
            raise Unreadable(f"{path}:{number}: no LEF for {master}")
        instances[name.lstrip("\\")] = master
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


def synthesized(level, build, macros, scan_map):
    report = read_synthesis_report(build / level / "reports" / "synth_cells.rpt", level)
    netlist = read_netlist(build / level / "synth.v", macros)
    for master in report:
        if master not in macros:
            raise Unreadable(f"{level}: no LEF for {master} of the synthesis report")
    cells = {name: master for name, master in netlist.items() if macros[master]["class"][0] != "BLOCK"}
    lef_area = sum(area_of(macros[master]) for master in cells.values())
    report_area = sum(area for master, (_, area) in report.items() if macros[master]["class"][0] != "BLOCK")

    # The report and the netlist must be the same synthesis run. Their areas
    # differ a little, because the Liberty area of sg13g2_a22oi_1 is smaller
    # than its LEF outline, so the counts are compared instead.
    counts = {}
    for master in netlist.values():
        counts[master] = counts.get(master, 0) + 1
    differ = sorted(m for m in set(counts) | set(report) if counts.get(m, 0) != report.get(m, (0, 0))[0])
    if differ:
        raise Unreadable(f"{level}: the synthesis report and synth.v count {differ[0]} differently")
    scan_area = lef_area
    for master in cells.values():
        if master in scan_map:
            scan_area += area_of(macros[scan_map[master]]) - area_of(macros[master])
    flops = sum(1 for master in cells.values() if master in scan_map)
    return {"names": set(netlist), "cells": len(cells), "area": report_area, "lef_area": lef_area,
            "flops": flops, "scan_area": scan_area}


def read_scan_map():
    path = Path("flow/common/cells.tcl")
    match = re.search(r"set\s+scan_flop_map\s+\{([^}]*)\}", path.read_text())
    if not match:
        raise Unreadable(f"{path}: no scan_flop_map")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise Unreadable(f"{path}: scan_flop_map is not in pairs")
    return dict(zip(words[::2], words[1::2]))


# Routed layout

def read_layout(path):
    """Die, rows, components and the clock nets' connections, read line by line."""
    scale = die = None
    rows, components, clock_nets = [], {}, []
    section, entry, routing = None, "", False
    die_text = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if die_text is not None:
                die_text += " " + text
                if ";" in text:
                    die, die_text = die_text, None
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die_text = text
                    if ";" in text:
                        die, die_text = die_text, None
                elif text.startswith("ROW "):
                    words = text.split()
                    rows.append((words[3], words[4], words[7], words[11]))
                elif re.match(r"(COMPONENTS|NETS) \d+", text):
                    section, entry = text.split()[0], ""
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                entry += " " + text
                if text.endswith(";"):
                    words = entry.split()
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                    components[unescape(words[1])] = (words[2], place.groups() if place else None)
                    entry = ""
            else:
                if text.startswith("- "):
                    entry, routing = text, False
                elif text.startswith("+ ROUTED") or text.startswith("NEW "):
                    routing = True
                elif not routing:
                    entry += " " + text
                if text.endswith(";") or text.startswith("+ ROUTED"):
                    if "+ USE CLOCK" in entry:
                        head = entry.split("+")[0]
                        clock_nets.append([(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
                    entry = ""
    if scale is None or die is None:
        raise Unreadable(f"{path}: no {'UNITS' if scale is None else 'DIEAREA'}")
    if not components:
        raise Unreadable(f"{path}: no COMPONENTS")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise Unreadable(f"{path}: cannot parse DIEAREA '{die}'")
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale) for x, y, count, step in rows]
    placed = {name: (master, (int(p[0]) / scale, int(p[1]) / scale, p[2]) if p else None)
              for name, (master, p) in components.items()}
    return points, rows, placed, clock_nets


def routed(path, macros, synthesized_names):
    points, rows, components, clock_nets = read_layout(path)
    tree_drivers = set()
    for connections in clock_nets:
        for owner, pin in connections:
            if owner != "PIN" and owner in components:
                master = macros.get(components[owner][0])
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    tree_drivers.add(owner)

    groups = {key: [0, 0.0] for key in ("logic", "tree", "buffers", "spares", "other", "antenna", "taps", "fill", "decap",
                                        "srams", "partitions")}
    blocks = []
    for name, (master_name, place) in components.items():
        macro = macros.get(master_name)
        if macro is None:
            raise Unreadable(f"{path}: no LEF for {master_name} ({name})")
        kind = macro["class"]
        if kind[0] == "BLOCK":
            key = "partitions" if master_name == PARTITION else "srams"
            blocks.append((name, master_name, place))
        elif "SPACER" in kind:
            key = "decap" if "decap" in master_name else "fill"
        elif "ANTENNACELL" in kind:
            key = "antenna"
        elif kind[0] == "ENDCAP" or "WELLTAP" in kind:
            key = "taps"
        elif SPARE.match(name):
            key = "spares"
        elif name in synthesized_names:
            key = "logic"
        elif name in tree_drivers:
            key = "tree"
        elif BUFFER.match(master_name):
            key = "buffers"
        else:
            key = "other"
        groups[key][0] += 1
        groups[key][1] += area_of(macro)
    counted = ("logic", "tree", "buffers", "spares", "other", "antenna", "taps")
    cells = sum(groups[key][0] for key in counted)
    area = sum(groups[key][1] for key in counted)
    return {"points": points, "rows": rows, "groups": groups, "cells": cells, "area": area, "blocks": blocks}


# Placeable area and outlines, counted as the floorplan check counts them:
# the partition's core, and the top's L less its four partitions with the
# channels included. SRAMs and their halos are not taken off either one.

def partition_outline(layout, settings, needed):
    xs = [x for x, _ in layout["points"]]
    ys = [y for _, y in layout["points"]]
    die_width, die_height = max(xs) - min(xs), max(ys) - min(ys)
    core = settings.get("core_area")
    if core and len(core) == 4:
        x0, y0, x1, y1 = map(float, core)
    elif layout["rows"]:
        x0, y0 = min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"])
        x1, y1 = max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + ROW
    else:
        raise Unreadable("no core area in the settings and no rows in the DEF")
    core_height = y1 - y0
    placeable = (x1 - x0) * core_height

    # The height is held by the SRAM strips, so only the width follows the area.
    outlines = {}
    for label, area in needed.items():
        width = snap_up(area / core_height + die_width - (x1 - x0), SITE)
        outlines[label] = (f"{width:.2f} x {die_height:.2f}", width * die_height, width * die_height)
    chosen = (f"{die_width:.2f} x {die_height:.2f}", die_width * die_height, die_width * die_height)
    return "core", placeable, outlines, chosen


def top_outline(layout, macros, settings, needed):
    points = layout["points"]
    partitions = [(name, place) for name, master, place in layout["blocks"] if master == PARTITION]
    if len(partitions) != 4 or any(place is None for _, place in partitions):
        raise Unreadable(f"the top holds {len(partitions)} placed partitions, not 4")
    part_width, part_height = macros[PARTITION]["size"]
    die_area = polygon_area(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box_width, box_height = max(xs) - min(xs), max(ys) - min(ys)
    placeable = die_area - 4 * part_width * part_height

    # T is the gap between the two partitions of the bottom arm.
    bottom = sorted(place[0] for _, place in partitions if abs(place[1] - min(ys)) < 1e-3)
    if len(bottom) != 2:
        raise Unreadable("the bottom arm does not hold two partitions")
    t_width = bottom[1] - (bottom[0] + part_width)
    rest = placeable - t_width * part_height
    presence_map = settings.get("presence_map_master", [None])[0]
    gap = float(settings.get("presence_map_gap", ["0"])[0])
    if presence_map not in macros:
        raise Unreadable("no presence_map_master in the top's settings")
    # P0's west edge lies on the router's gcell grid, as the floorplan puts it.
    t_floor = macros[presence_map]["size"][0] + 2 * gap
    t_floor = snap_up(snap_up(part_width + t_floor, GCELL) - part_width, SITE)

    outlines = {}
    for label, area in needed.items():
        t_needed = (area - rest) / part_height
        t_built = max(snap_up(t_needed, SITE), t_floor)
        shrink = t_width - t_built
        text = f"T {t_needed:.2f} wide" + (f", held at {t_floor:.2f}" if t_needed < t_floor else "")
        outlines[label] = (text, die_area - shrink * part_height, (box_width - shrink) * box_height)
    chosen = (f"L, T {t_width:.2f} wide", die_area, box_width * box_height)
    return "L less partitions", placeable, outlines, chosen


# Table

def grouped(value):
    return f"{value:,.0f}"


def main(argv):
    build = Path("build")
    def_paths = {}
    arguments = list(argv)
    while arguments:
        option = arguments.pop(0)
        if option == "--build" and arguments:
            build = Path(arguments.pop(0))
        elif option == "--def" and arguments and "=" in arguments[0]:
            level, path = arguments.pop(0).split("=", 1)
            if level not in LEVELS:
                print(__doc__.strip())
                return 2
            def_paths[level] = Path(path)
        else:
            print(__doc__.strip())
            return 2

    try:
        settings = {level: read_settings(level)[0] for level in LEVELS}
        _, macros = kit_lefs(settings, build / PARTITION / f"{PARTITION}.lef")
        scan_map = read_scan_map()
        for master in list(scan_map) + list(scan_map.values()):
            if master not in macros:
                raise Unreadable(f"no LEF for {master} of the scan map")

        columns = {}
        for level in LEVELS:
            path = def_paths.get(level, build / level / "5_final.def")
            synthesis = synthesized(level, build, macros, scan_map)
            layout = routed(path, macros, synthesis["names"])
            target = float(settings[level].get("target_utilization", [TARGET_UTILIZATION / 100])[0])
            srams = layout["groups"]["srams"][1]
            needed = {"synthesis": (synthesis["scan_area"] + srams) / target, "routed": (layout["area"] + srams) / target}
            if level == TOP:
                kind, placeable, outlines, chosen = top_outline(layout, macros, settings[level], needed)
            else:
                kind, placeable, outlines, chosen = partition_outline(layout, settings[level], needed)
            columns[level] = {"path": path, "target": target, "synthesis": synthesis, "layout": layout, "srams": srams,
                              "kind": kind, "placeable": placeable, "needed": needed, "outlines": outlines, "chosen": chosen}
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"outline figures: {error}")
        return 1

    lines = []
    for label, value in (
        ("routed layout", lambda c: str(c["path"])),
        ("synthesized cells", lambda c: f"{c['synthesis']['cells']:,}, {c['synthesis']['flops']:,} of them flip-flops"),
        ("synthesized cell area", lambda c: f"{grouped(c['synthesis']['area'])} um2"),
        ("  by the LEF", lambda c: f"{grouped(c['synthesis']['lef_area'])} um2"),
        ("  with scan flip-flops", lambda c: f"{grouped(c['synthesis']['scan_area'])} um2"),
        ("routed cells, no fill", lambda c: f"{c['layout']['cells']:,}"),
        ("routed cell area", lambda c: f"{grouped(c['layout']['area'])} um2"),
        ("SRAM area", lambda c: f"{c['layout']['groups']['srams'][0]} x, {grouped(c['srams'])} um2"),
        ("partition outlines", lambda c: f"{c['layout']['groups']['partitions'][0]} x, {grouped(c['layout']['groups']['partitions'][1])} um2"
                                         if c["layout"]["groups"]["partitions"][0] else "none"),
        ("placeable area", lambda c: f"{c['kind']}, {grouped(c['placeable'])} um2"),
        ("area at target, synthesis", lambda c: f"{grouped(c['needed']['synthesis'])} um2 at {100 * c['target']:.0f}%"),
        ("area at target, routed", lambda c: f"{grouped(c['needed']['routed'])} um2 at {100 * c['target']:.0f}%"),
        ("outline at target, synthesis", lambda c: c["outlines"]["synthesis"][0]),
        ("outline at target, routed", lambda c: c["outlines"]["routed"][0]),
        ("  die, bounding box", lambda c: f"{grouped(c['outlines']['routed'][1])}, {grouped(c['outlines']['routed'][2])} um2"),
        ("chosen outline", lambda c: c["chosen"][0]),
        ("die area", lambda c: f"{grouped(c['chosen'][1])} um2"),
        ("bounding box", lambda c: f"{grouped(c['chosen'][2])} um2"),
        ("utilization, synthesis", lambda c: f"{100 * (c['synthesis']['scan_area'] + c['srams']) / c['placeable']:.1f}%"),
        ("utilization, routed", lambda c: f"{100 * (c['layout']['area'] + c['srams']) / c['placeable']:.1f}%"),
    ):
        lines.append((label, *(value(columns[level]) for level in LEVELS)))

    lines.append(("routed cells by kind", "", ""))
    for key, label in (("logic", "from synthesis"), ("tree", "clock tree"), ("buffers", "repair buffers"),
                       ("spares", "spare cells"), ("other", "other added cells"), ("antenna", "antenna diodes"), ("taps", "taps"),
                       ("fill", "fill (not counted)"), ("decap", "decap (not counted)")):
        lines.append((f"  {label}", *(f"{columns[level]['layout']['groups'][key][0]:,}, "
                                       f"{grouped(columns[level]['layout']['groups'][key][1])} um2" for level in LEVELS)))

    widths = [max(len(line[i]) for line in lines + [("", *LEVELS)]) for i in range(3)]
    print(f"{'':{widths[0]}}  {PARTITION:{widths[1]}}  {TOP}")
    for line in lines:
        print(f"{line[0]:{widths[0]}}  {line[1]:{widths[1]}}  {line[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
