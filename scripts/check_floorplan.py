#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets.

usage: check_floorplan.py LEVEL DEF LEF [LEF ...] [--before-scan | --spares]

With --spares only the spare cells are judged, as on a routed or final DEF.
"""

import math
import os
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 62.0
PENDING = "signoff/pending"
UTILIZATION_TOLERANCE = 4.0
CHAIN_SPREAD = 0.10

TOP = "presence_engine"
PARTITION = "clutter_partition"
PARTITION_ORIENTATIONS = {
    "u_partition_0": "FN",
    "u_partition_1": "N",
    "u_partition_2": "FS",
    "u_partition_3": "FS",
}
TOP_PARTITION_CHAINS = 2
LAYER_LIMIT = {TOP: "TopMetal1", PARTITION: "Metal5"}
UNROTATED = {"N", "S", "FN", "FS"}
NORTH_PORTS = re.compile(r"(cube_.*|clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
WEST_PORTS = re.compile(r"(s_axi_.*|zone_.*|axi_clk|axi_rst_n)$")
WEST_LAYERS = {"Metal3", "Metal5"}
LOCKUP_MASTER = "sg13g2_dllrq_1"
CLOCK_GATE_MASTER = "sg13g2_slgcp_1"
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
PORT_STRIP = "port_strip"
SUPPLY_NETS = ("VDD", "VSS")
FEED_LAYER = "TopMetal2"
PARTITION_SUPPLY_LAYER = "TopMetal1"
SPARE = re.compile(r"spare_(\d+)_(\w+)_(\d+)$")
FANOUT_LIMIT = 8
SPARE_TIE = re.compile(r"sg13g2_tie(hi|lo)$")
CELL_CHOICES = Path("flow") / "common" / "cells.tcl"
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# LEF

def read_lef(paths):
    layers, macros = [], {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            if match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
                use = re.search(r"USE\s+(\S+)", pin_body)
                rects = []
                layer = None
                for line in pin_body.splitlines():
                    line = line.strip()
                    if line.startswith("LAYER"):
                        layer = line.split()[1]
                    elif line.startswith("RECT") and layer:
                        rects.append((layer, *map(float, line.split()[1:5])))
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1).split(),
                "pins": pins,
            }
    if not layers or not macros:
        raise Unreadable("the LEF files hold no routing layers or no macros")
    return layers, macros


# DEF

def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else None


def pin_shapes(name, entry, scale):
    """Every shape of one DEF pin as (layer, box in um). A via, a polygon or
    an unplaced port has no box."""
    shapes = []
    parts = re.split(r"\+\s+PORT\b", entry)
    for port in parts[1:] if len(parts) > 1 else parts:
        rects = re.findall(
            r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
            r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if len(rects) != len(re.findall(r"\+\s+LAYER\b", port)):
            raise Unreadable(f"pin {name} has a LAYER shape that is not read")
        shapes += [(f"{layer} polygon", None) for layer in re.findall(r"\+\s+POLYGON\s+(\S+)", port)]
        shapes += [(f"via {via}", None) for via in re.findall(r"\+\s+VIA\s+(\S+)", port)]
        place = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if len(place) != 1:
            shapes += [(f"{rect[0]} unplaced", None) for rect in rects]
            continue
        x, y, orient = int(place[0][0]), int(place[0][1]), place[0][2]
        if orient not in ORIENTATIONS:
            raise Unreadable(f"pin {name} is placed in orientation {orient}")
        for layer, *values in rects:
            x0, y0, x1, y1 = map(int, values)
            a = ORIENTATIONS[orient](x0, y0)
            b = ORIENTATIONS[orient](x1, y1)
            box = (min(a[0], b[0]) + x, min(a[1], b[1]) + y, max(a[0], b[0]) + x, max(a[1], b[1]) + y)
            shapes.append((layer, tuple(v / scale for v in box)))
    return shapes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    components = section(text, "COMPONENTS")
    pins = section(text, "PINS")
    nets = section(text, "NETS")
    if not units or not die or components is None or pins is None:
        raise Unreadable(f"{path}: no UNITS, DIEAREA, COMPONENTS or PINS")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    instances = {}
    for entry in components.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        region = re.search(r"\+\s+REGION\s+(\S+)", entry)
        instances[name] = {
            "master": master,
            "placed": bool(place),
            "status": place.group(1) if place else "",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "region": region.group(1) if region else None,
        }

    regions = {}
    for entry in (section(text, "REGIONS") or "").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        boxes = [int(v) / scale for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry) for v in pair]
        kind = re.search(r"\+\s+TYPE\s+(\S+)", entry)
        rects = [boxes[i:i + 4] for i in range(0, len(boxes) - 3, 4)]
        rects = [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) for x0, y0, x1, y1 in rects]
        regions[words[1]] = rects, kind.group(1) if kind else None

    ports, supply = {}, []
    for entry in pins.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        net = unescape(net.group(1)) if net else name
        if net in SUPPLY_NETS:
            supply += [(net, layer, box) for layer, box in pin_shapes(name, entry, scale)]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        ports[name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    special = []
    specials = section(text, "SPECIALNETS")
    if specials is not None:
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", specials):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            special.append((layer, tuple(v / scale for v in box)))

    connections, routed_layers = {}, set()
    if nets is not None:
        for entry in re.split(r"^\s*-\s+", nets, flags=re.M)[1:]:
            name = unescape(entry.split()[0])
            head = entry.split("+")[0]
            connections[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return points, rows, instances, ports, connections, routed_layers, special, regions, supply


# Geometry

def polygon_area(points):
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


def placed_box(instance, macro):
    width, height = macro["size"]
    if instance["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (instance["x"], instance["y"], instance["x"] + width, instance["y"] + height)


def overlap(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def within(a, b, margin=1e-3):
    return a[0] >= b[0] - margin and a[1] >= b[1] - margin and a[2] <= b[2] + margin and a[3] <= b[3] + margin


def corners(box):
    return f"{box[0]:.2f},{box[1]:.2f} to {box[2]:.2f},{box[3]:.2f}"


def read_settings(level):
    path = Path("flow") / level / "config.tcl"
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", path.read_text(), re.M):
        settings[name] = value.strip("{}").split()
    routing = []
    for script in sorted((Path("flow") / level).glob("*.tcl")):
        routing += re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", script.read_text())
    return settings, routing


# Checks

class Report:
    def __init__(self, level, listed):
        self.misses = 0
        self.level = level
        self.listed = listed

    # A miss whose key (floorplan_LEVEL_ITEM, ITEM the item's first word)
    # stands in signoff/pending is printed as open and not counted.
    def item(self, name, figure, good):
        key = f"floorplan_{self.level}_{name.split()[0]}"
        if good:
            verdict = "ok"
        elif key in self.listed:
            verdict = "open"
        else:
            verdict = "MISS"
            self.misses += 1
        print(f"{verdict:4}  {name}: {figure}")


def pending_keys(path):
    if not os.path.exists(path):
        return set()
    with open(path) as rows:
        return {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}


def utilization(report, level, points, rows, instances, macros, settings):
    cell_area = macro_area = partition_area = 0.0
    for instance in instances.values():
        macro = macros.get(instance["master"])
        if macro is None:
            raise Unreadable(f"no LEF for {instance['master']}")
        width, height = macro["size"]
        if macro["class"][0] == "BLOCK":
            if instance["master"] == PARTITION:
                partition_area += width * height
            else:
                macro_area += width * height
        elif "SPACER" not in macro["class"]:
            cell_area += width * height
    if level == TOP:
        area = polygon_area(points) - partition_area
        where = "own area (L less partitions)"
    else:
        core = settings.get("core_area")
        if core and len(core) == 4:
            x0, y0, x1, y1 = map(float, core)
        elif rows:
            x0, y0 = min(r[0] for r in rows), min(r[1] for r in rows)
            x1, y1 = max(r[2] for r in rows), max(r[3] for r in rows) + 3.78
        else:
            raise Unreadable("no core area in the settings and no rows in the DEF")
        area = (x1 - x0) * (y1 - y0)
        where = "core"
    percent = 100 * (cell_area + macro_area) / area
    target = float(settings.get("target_utilization", [TARGET_UTILIZATION / 100])[0]) * 100
    report.item(
        "utilization",
        f"{percent:.1f}% (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, {where} {area:.0f} um2; "
        f"target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f})",
        abs(percent - target) <= UTILIZATION_TOLERANCE,
    )


def top_regions(points, boxes):
    p2, p3 = boxes["u_partition_2"], boxes["u_partition_3"]
    east = max(x for x, _ in points)
    top = max(y for _, y in points)
    arm_top = max(y for x, y in points if x == east)
    x_top_east = max(x for x, y in points if y == top)
    inner = [y for x, y in points if x == x_top_east and y < top]
    if not inner or arm_top >= top:
        raise Unreadable("the die is not the L")
    channel_h = (0.0, arm_top, p2[2], p2[1])
    channel_v = (p3[2], max(inner), x_top_east, top)
    return channel_h, channel_v


def keepouts(report, level, points, rows, instances, macros, settings, boxes, regions):
    halo = [float(v) for v in settings.get("sram_halo", ["0"])]
    halo_x, halo_y = halo[0], halo[-1]
    cells = []
    for name, instance in instances.items():
        macro = macros[instance["master"]]
        if macro["class"][0] != "BLOCK" and "SPACER" not in macro["class"] and instance["placed"]:
            cells.append((name, placed_box(instance, macro)))
    srams = [box for name, box in boxes.items() if instances[name]["master"] != PARTITION]

    in_halo = []
    for name, box in cells:
        for sram in srams:
            grown = (sram[0] - halo_x, sram[1] - halo_y, sram[2] + halo_x, sram[3] + halo_y)
            if overlap(box, grown, -1e-3):
                in_halo.append(name)
    report.item(f"cells within {halo_x:g} x {halo_y:g} um of an SRAM", f"{len(in_halo)} {in_halo[:3]}", not in_halo)

    if level == TOP:
        channel_h, channel_v = top_regions(points, boxes)
        strip = port_strip(report, channel_h, cells, instances, settings, regions)
        for label, channel, room in (("Ch outside the port strip", channel_h, strip), ("channel Cv", channel_v, None)):
            if channel[2] <= channel[0] or channel[3] <= channel[1]:
                report.item(label, f"no room between the partitions: {channel}", False)
                continue
            row_boxes = [(row[0], row[1], row[2], row[1] + 3.78) for row in rows]
            inside = [name for name, box in cells if overlap(box, channel, -1e-3) and not (room and within(box, room))]
            row_count = sum(1 for box in row_boxes if overlap(box, channel, -1e-3) and not (room and within(box, room)))
            width = min(channel[2] - channel[0], channel[3] - channel[1])
            report.item(
                f"{label} {corners(channel)}",
                f"width {width:.2f} um, {len(inside)} cells {inside[:3]}, {row_count} rows",
                not inside and row_count == 0 and width <= 50.0,
            )
    if not any(instance["placed"] for name, instance in instances.items() if name not in boxes):
        report.item("placed cells", "none placed, so cells in keep-outs are not judged", False)


def port_strip(report, channel, cells, instances, settings, regions):
    """The fence of the west pins' repeaters at the mouth of Ch, as long as the settings make it."""
    length = settings.get("port_strip_length")
    if not length:
        raise Unreadable("no port_strip_length in the top's settings")
    strip = (channel[0], channel[1], float(length[0]), channel[3])
    fence = regions.get(PORT_STRIP)
    matches = bool(fence) and fence[1] == "FENCE" and len(fence[0]) == 1 and all(
        abs(a - b) < 1e-3 for a, b in zip(fence[0][0], strip))
    found = f"{fence[1]} {', '.join(corners(box) for box in fence[0])}" if fence else "none"
    report.item(f"port strip fence {corners(strip)}", f"the DEF's {PORT_STRIP}: {found}", matches)

    members = [name for name, _ in cells if instances[name]["region"] == PORT_STRIP]
    astray = [name for name, box in cells if instances[name]["region"] == PORT_STRIP and not within(box, strip)]
    report.item("port strip cells inside their fence", f"{len(members) - len(astray)} of {len(members)} {astray[:3]}",
                members and not astray)

    # Spare repeaters may stand there too, with the tie cells of their inputs.
    held = [name for name, box in cells if overlap(box, strip, -1e-3)]
    others = [name for name in held
              if instances[name]["region"] != PORT_STRIP or not (PASS_THROUGH.match(instances[name]["master"])
                                                                 or SPARE.match(name) and SPARE_TIE.match(instances[name]["master"]))]
    report.item("port strip holds only its repeaters", f"{len(held) - len(others)} of {len(held)} {others[:3]}", not others)
    return strip


def orientations(report, level, instances, macros):
    boxes = {}
    for name, instance in sorted(instances.items()):
        macro = macros[instance["master"]]
        if macro["class"][0] != "BLOCK":
            continue
        if not instance["placed"]:
            report.item(f"{name} placed", "unplaced", False)
            continue
        boxes[name] = placed_box(instance, macro)
        if instance["master"] == PARTITION:
            expected = PARTITION_ORIENTATIONS.get(name)
            report.item(f"{name} orientation", f"{instance['orient']} (planned {expected})", instance["orient"] == expected)
        else:
            report.item(f"{name} orientation", f"{instance['orient']} (never turned)", instance["orient"] in UNROTATED)
    if level == TOP and sorted(n for n in boxes if instances[n]["master"] == PARTITION) != sorted(PARTITION_ORIENTATIONS):
        report.item("partitions", f"found {sorted(boxes)}", False)
        raise Unreadable("the four partition instances are not all there")
    return boxes


def partition_pin_side(report, macro, label):
    width, height = macro["size"]
    misses = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            misses.append(name)
            continue
        east = all(abs(r[3] - width) < 1e-3 for r in pin["rects"])
        north = all(r[2] >= height / 2 for r in pin["rects"])
        if not (east and north):
            misses.append(name)
    report.item(f"{label} pins at the north end of the east edge", f"{len(misses)} elsewhere {misses[:3]}", not misses)


def top_pin_sides(report, points, ports, boxes, layers):
    p1, p2 = boxes["u_partition_1"], boxes["u_partition_2"]
    p0 = boxes["u_partition_0"]
    north, west = [], []
    for name, port in ports.items():
        if port["use"] in ("POWER", "GROUND"):
            continue
        if port["x"] is None:
            report.item(f"pin {name}", "unplaced", False)
            continue
        if NORTH_PORTS.match(name):
            on_edge = abs(port["y"] - p1[3]) < 1.0 and p1[2] < port["x"] < p0[0]
            north.append((name, on_edge))
        elif WEST_PORTS.match(name):
            on_edge = port["x"] < 1.0 and p1[3] < port["y"] < p2[1] and port["layer"] in WEST_LAYERS
            west.append((name, on_edge, port["layer"], port["y"]))
        else:
            report.item(f"pin {name}", "on no planned edge", False)
    wrong = [n for n, good in north if not good]
    report.item("cube, clock, reset and test pins on T's north edge", f"{len(north) - len(wrong)} of {len(north)} {wrong[:3]}", north and not wrong)
    wrong = [w[0] for w in west if not w[1]]
    report.item("AXI4-Lite and zone pins at the mouth of Ch on Metal3 and Metal5", f"{len(west) - len(wrong)} of {len(west)} {wrong[:3]}", west and not wrong)
    closest = math.inf
    for layer in WEST_LAYERS:
        heights = sorted(w[3] for w in west if w[2] == layer)
        closest = min([closest] + [b - a for a, b in zip(heights, heights[1:])])
    pitch = 0.42
    report.item("closest west pins on one layer", f"{closest:.2f} um (one track is {pitch} um)", closest >= pitch - 1e-3)


def partition_level_pin_side(report, points, ports, settings):
    east = max(x for x, _ in points)
    span = [float(v) for v in settings.get("pin_edge_span", [])]
    height = max(y for _, y in points)
    low = span[0] if span else height / 2
    signals = [name for name, port in ports.items() if port["use"] not in ("POWER", "GROUND")]
    wrong = []
    for name in signals:
        port = ports[name]
        if port["x"] is None or abs(port["x"] - east) > 1.0 or port["y"] < low:
            wrong.append(name)
    report.item("pins at the north end of the east edge", f"{len(signals) - len(wrong)} of {len(signals)} {wrong[:3]}", signals and not wrong)


def routing_layers(report, level, layers, ports, routed, routing):
    limit = LAYER_LIMIT[level]
    allowed = set(layers[: layers.index(limit) + 1])
    above = sorted({p["layer"] for p in ports.values() if p["use"] not in ("POWER", "GROUND") and p["layer"]} - allowed)
    report.item(f"signal pins up to {limit}", f"above it: {above or 'none'}", not above)
    wired = sorted(routed - allowed)
    report.item(f"signal wires up to {limit}", f"{len(routed)} layers used, above it: {wired or 'none'}", not wired)
    if not routing:
        report.item("router layer setting", "no set_routing_layers -signal in the level's scripts", False)
    for low, high in routing:
        good = high in layers and layers.index(high) <= layers.index(limit)
        report.item("router layer setting", f"{low} to {high}", good)


def wide_line_spacing(report, special):
    """TopMetal2 lines wider than 5 um keep 5 um from their neighbours where
    they run side by side for over 50 um."""
    wires = sorted(box for layer, box in special if layer == "TopMetal2")
    if not wires:
        report.item("TopMetal2 grid", "no TopMetal2 supply wires", False)
        return
    too_close = []
    for i, a in enumerate(wires):
        for b in wires[i + 1:]:
            if b[0] - a[2] >= 5.0:
                break
            wide = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) > 5.0
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            if wide and 0 < gap_y < 5.0 and run_x > 50.0 or wide and 0 < gap_x < 5.0 and run_y > 50.0:
                too_close.append((a, b))
    report.item("TopMetal2 wide lines 5 um apart over 50 um runs",
                f"{len(wires)} wires, {len(too_close)} pairs too close {too_close[:1]}", not too_close)


def feed_points(report, points, supply, settings):
    """The SoC feeds the top at the west ends of its TopMetal2 straps and at
    the east end of the bottom arm, so every supply pin shape is a square of
    the strap width on TopMetal2 against one of those two edges."""
    width = settings.get("top_strap_width")
    if not width:
        raise Unreadable("no top_strap_width in the top's settings")
    side = float(width[0])
    west = min(x for x, _ in points)
    east = max(x for x, _ in points)
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and x0 in (west, east):
            edges.append(("west" if x0 == west else "east", x0, min(y0, y1), max(y0, y1)))

    counts = {(net, end): 0 for net in SUPPLY_NETS for end in ("west", "east")}
    elsewhere = []
    for net, layer, box in supply:
        end = None
        if layer == FEED_LAYER and box and abs(box[2] - box[0] - side) < 1e-3 and abs(box[3] - box[1] - side) < 1e-3:
            for label, x, low, high in edges:
                touching = abs((box[0] if label == "west" else box[2]) - x) < 1e-3
                if touching and box[1] >= low - 1e-3 and box[3] <= high + 1e-3:
                    end = label
        if end:
            counts[(net, end)] += 1
        else:
            elsewhere.append(f"{net} {layer}" + (f" {corners(box)}" if box else ""))
    fed = ", ".join(f"{net} {counts[(net, 'west')]} west and {counts[(net, 'east')]} east" for net in SUPPLY_NETS)
    report.item(f"supply pins at the feed points ({side:g} x {side:g} um {FEED_LAYER})",
                f"{fed}, {len(elsewhere)} of {len(supply)} shapes elsewhere {elsewhere[:3]}",
                not elsewhere and all(counts[(net, "west")] + counts[(net, "east")] for net in SUPPLY_NETS))


def partition_supply_pins(report, supply):
    """The top joins the partition's grid from TopMetal2 on its TopMetal1
    straps, so every supply pin shape is on TopMetal1."""
    elsewhere = [f"{net} {layer}" + (f" {corners(box)}" if box else "") for net, layer, box in supply if layer != PARTITION_SUPPLY_LAYER]
    nets = sorted({net for net, layer, _ in supply if layer == PARTITION_SUPPLY_LAYER})
    report.item(f"supply pins on {PARTITION_SUPPLY_LAYER} only",
                f"{len(supply) - len(elsewhere)} shapes on {PARTITION_SUPPLY_LAYER} ({', '.join(nets)}), "
                f"{len(elsewhere)} of {len(supply)} elsewhere {elsewhere[:3]}",
                not elsewhere and nets == sorted(SUPPLY_NETS))


# Spare cells

def spare_settings(settings):
    """Each island's expected cells by kind, the grid islands first and the
    fence island last, with the tie cells that the flow adds to them."""
    text = CELL_CHOICES.read_text()
    values = {}
    for name in ("spare_island_cells", "spare_high_pins", "spare_tie_fanout", "tie_low_cell", "tie_high_cell"):
        match = re.search(rf"^set\s+{name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
        if not match:
            raise Unreadable(f"{CELL_CHOICES}: no {name}")
        values[name] = match.group(1).strip("{}").split()
    count = settings.get("spare_islands")
    if not count:
        raise Unreadable("no spare_islands in the level's settings")
    mixes = [values["spare_island_cells"]] * int(count[0])
    if settings.get("spare_fence"):
        mixes.append(settings.get("spare_fence_cells", []))
    return mixes, values


def island_cells(mix, values, macros):
    expected = {}
    low = high = 0
    for master, count in zip(mix[::2], mix[1::2]):
        if master not in macros:
            raise Unreadable(f"no LEF for spare cell {master}")
        expected[master] = int(count)
        for pin, data in macros[master]["pins"].items():
            if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND"):
                if pin in values["spare_high_pins"]:
                    high += int(count)
                else:
                    low += int(count)
    fanout = int(values["spare_tie_fanout"][0])
    for tie, pins in ((values["tie_low_cell"][0], low), (values["tie_high_cell"][0], high)):
        if pins:
            expected[tie] = expected.get(tie, 0) + -(-pins // fanout)
    return expected


def placement_blockages(def_path, scale):
    text = Path(def_path).read_text()
    found = section(text, "BLOCKAGES") or ""
    boxes = []
    for entry in found.split(";"):
        if "PLACEMENT" not in entry:
            continue
        for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            boxes.append(tuple(int(v) / scale for v in (x0, y0, x1, y1)))
    return boxes


def spare_cells(report, settings, instances, macros, connections, blockages):
    """Every island holds its whole mix, fixed and outside the blockages, with
    each input on a tie net of its own island and each output open."""
    mixes, values = spare_settings(settings)
    ties = {values["tie_low_cell"][0]: values["tie_low_cell"][1], values["tie_high_cell"][0]: values["tie_high_cell"][1]}
    fanout = int(values["spare_tie_fanout"][0])
    islands = {}
    for name, instance in instances.items():
        match = SPARE.match(name)
        if match:
            islands.setdefault(int(match.group(1)), []).append(name)

    wrong = []
    for island in sorted(set(islands) | set(range(len(mixes)))):
        if island >= len(mixes):
            wrong.append(f"island {island} is not planned")
            continue
        expected = island_cells(mixes[island], values, macros)
        found = {}
        for name in islands.get(island, []):
            found[instances[name]["master"]] = found.get(instances[name]["master"], 0) + 1
        if found != expected:
            matching = sum(min(count, found.get(master, 0)) for master, count in expected.items())
            wrong.append(f"island {island} holds {sum(found.values())} cells, {matching} of the {sum(expected.values())} planned")
    names = sorted(n for members in islands.values() for n in members)
    report.item("spare islands", f"{len(islands)} of {len(mixes)} planned, {len(names)} cells {wrong[:2]}", not wrong)

    loose = [n for n in names if instances[n]["status"] != "FIXED"]
    report.item("spare cells fixed", f"{len(names) - len(loose)} of {len(names)} {loose[:3]}", names and not loose)

    blocked = [n for n in names if instances[n]["placed"]
               and any(overlap(placed_box(instances[n], macros[instances[n]["master"]]), box, -1e-3) for box in blockages)]
    report.item("spare cells outside placement blockages", f"{len(blocked)} inside {blocked[:3]}", not blocked)

    pin_net = {}
    for net, pins in connections.items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
    inputs = outputs = 0
    floating, open_outputs = [], []
    for name in names:
        master = instances[name]["master"]
        island = SPARE.match(name).group(1)
        for pin, data in macros[master]["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if data["direction"] == "INPUT":
                inputs += 1
                members = connections.get(net, [])
                drivers = [owner for owner, other in members if owner != "PIN" and instances.get(owner, {}).get("master") in ties
                           and ties[instances[owner]["master"]] == other]
                own = len(drivers) == 1 and SPARE.match(drivers[0]) and SPARE.match(drivers[0]).group(1) == island
                if not own or len(members) - 1 > fanout:
                    floating.append(f"{name}/{pin}")
            elif master not in ties:
                outputs += 1
                if net is not None:
                    open_outputs.append(f"{name}/{pin}")
    report.item("spare inputs on their island's tie cells", f"{inputs - len(floating)} of {inputs} {floating[:3]}", inputs and not floating)
    report.item("spare outputs open", f"{outputs - len(open_outputs)} of {outputs} {open_outputs[:3]}", outputs and not open_outputs)


def spare_clock_leaves(instances, macros, connections, limit):
    """How far each island lies from a leaf net of a free-running clock that
    can take one more sink, for the ECO that clocks a spare flip-flop."""
    driver_of, sinks = {}, {}
    for net, pins in connections.items():
        for owner, pin in pins:
            if owner == "PIN" or owner not in instances:
                continue
            if macros[instances[owner]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = owner
            else:
                sinks.setdefault(net, []).append(owner)
    # The tree's buffers, and the delay cells at a root, lead back to a
    # clock port; a clock gate on the way makes a leaf gated.
    input_net, ports = {}, {}
    for net, pins in connections.items():
        for owner, pin in pins:
            if owner == "PIN":
                ports[net] = pin
            elif PASS_THROUGH.match(instances[owner]["master"]) and \
                    macros[instances[owner]["master"]]["pins"].get(pin, {}).get("direction") == "INPUT":
                input_net[owner] = net

    def root(net):
        for _ in range(64):
            if net in ports and net not in driver_of:
                return ports[net]
            owner = driver_of.get(net)
            if owner is None or not PASS_THROUGH.match(instances[owner]["master"]):
                return None
            net = input_net.get(owner)
        return None

    leaves = {}
    for net, owner in driver_of.items():
        if not owner.startswith("clkbuf_"):
            continue
        loads = sinks.get(net, [])
        if not loads or any(n.startswith("clkbuf_") for n in loads) or len(loads) >= limit:
            continue
        clock = root(input_net.get(owner))
        if clock:
            leaves.setdefault(clock, []).extend((instances[n]["x"], instances[n]["y"]) for n in loads if instances[n]["placed"])
    if not leaves:
        print("note  spare flip-flop clocks: no free-running clock leaf with room found, so no tree is built yet")
        return
    centres = {}
    for name, instance in instances.items():
        match = SPARE.match(name)
        if match and instance["placed"]:
            centres.setdefault(match.group(1), []).append((instance["x"], instance["y"]))
    if not centres:
        return
    for clock, points in sorted(leaves.items()):
        reach = []
        for members in centres.values():
            x = sum(p[0] for p in members) / len(members)
            y = sum(p[1] for p in members) / len(members)
            reach.append(min(abs(x - px) + abs(y - py) for px, py in points))
        reach.sort()
        print(f"note  spare flip-flop clocks: a free-running {clock} leaf with fewer than {limit} sinks lies within "
              f"{reach[len(reach) // 2]:.0f} um of the median island and {reach[-1]:.0f} um of the farthest")


# Scan chains

def scan_chains(report, level, instances, macros, ports, connections):
    pin_net = {}
    for net, pins in connections.items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net

    def driver(net):
        found = []
        for owner, pin in connections.get(net, []):
            if owner == "PIN":
                if ports[pin]["direction"] == "INPUT":
                    found.append((owner, pin))
            elif macros[instances[owner]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                found.append((owner, pin))
        return found[0] if len(found) == 1 else None

    def source(owner, pin):
        """The chain element that feeds this input, walking back through buffers."""
        for _ in range(16):
            net = pin_net.get((owner, pin))
            if net is None:
                return None
            drive = driver(net)
            if drive is None:
                return None
            owner, pin = drive
            if owner != "PIN" and PASS_THROUGH.match(instances[owner]["master"]):
                inputs = [p for p, d in macros[instances[owner]["master"]]["pins"].items() if d["direction"] == "INPUT"]
                pin = inputs[0]
                continue
            return owner, pin
        return None

    def clock_of(owner, pin):
        for _ in range(32):
            net = pin_net.get((owner, pin))
            if net is None:
                return None
            drive = driver(net)
            if drive is None:
                return None
            owner, pin = drive
            if owner == "PIN":
                return pin
            master = instances[owner]["master"]
            if PASS_THROUGH.match(master):
                pin = [p for p, d in macros[master]["pins"].items() if d["direction"] == "INPUT"][0]
            elif master == CLOCK_GATE_MASTER:
                pin = "CLK"
            else:
                return None
        return None

    flops = sorted(n for n, i in instances.items() if "SCD" in macros[i["master"]]["pins"])
    following = {}
    for flop in flops:
        feed = source(flop, "SCD")
        if feed:
            following[feed] = (flop, "SCD")
    for name, instance in instances.items():
        if instance["master"] == LOCKUP_MASTER:
            feed = source(name, "D")
            if feed:
                following[feed] = (name, "D")
        if instance["master"] == PARTITION:
            for pin in macros[PARTITION]["pins"]:
                if pin.startswith("scan_in"):
                    feed = source(name, pin)
                    if feed:
                        following[feed] = (name, pin)
    for port in ports:
        if port.startswith("scan_out"):
            feed = source("PIN", port)
            if feed:
                following[feed] = ("PIN", port)

    if not following:
        report.item("scan chains", "not stitched", False)
        return

    inputs = sorted((p for p in ports if p.startswith("scan_in")), key=lambda p: int(re.findall(r"\d+", p)[-1]))
    seen, lengths = set(), []
    for index, port in enumerate(inputs):
        step = following.get(("PIN", port))
        flop_count, latches, passes, clocks, bad = 0, 0, [], [], []
        while step is not None and step[0] != "PIN":
            owner, pin = step
            master = instances[owner]["master"]
            if owner in seen and master != PARTITION:
                bad.append(f"{owner} twice")
                break
            seen.add(owner)
            if master == PARTITION:
                chain = pin[pin.index("[") + 1:-1]
                passes.append(f"{owner}.{chain}")
                step = following.get((owner, f"scan_out[{chain}]"))
                continue
            if master == LOCKUP_MASTER:
                latches += 1
                clocks.append(("latch", clock_of(owner, "GATE_N")))
                step = following.get((owner, "Q"))
                continue
            flop_count += 1
            clock = clock_of(owner, "CLK")
            if clocks and clocks[-1][0] == "flop" and clocks[-1][1] != clock:
                bad.append(f"{owner} changes clock without a lockup latch")
            clocks.append(("flop", clock))
            step = following.get((owner, "Q")) or following.get((owner, "Q_N"))
        end = step[1] if step else None
        lengths.append(flop_count)
        expected_end = f"scan_out[{index}]"
        if level == TOP:
            partition = index // 2
            first = TOP_PARTITION_CHAINS * (index % 2)
            expected = [f"u_partition_{partition}.{first + i}" for i in range(TOP_PARTITION_CHAINS)]
            good = passes == expected and end == expected_end and not bad
            figure = f"{flop_count} top flops, {latches} lockup latch, then {', '.join(passes) or 'no partition'}, out at {end}"
        else:
            good = not passes and end == expected_end and not bad
            figure = f"{flop_count} flops, out at {end}"
        report.item(f"chain {port}", figure + (f"; {bad[0]}" if bad else ""), good)
    missing = [f for f in flops if f not in seen]
    report.item("scan chains", f"{len(inputs)} chains, {len(flops) - len(missing)} of {len(flops)} scan flops on them", not missing and len(inputs) > 0)
    if lengths and max(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        spread = (max(lengths) - min(lengths)) / mean
        report.item("chain length spread", f"{min(lengths)} to {max(lengths)} flops ({100 * spread:.0f}% of the mean)", spread <= CHAIN_SPREAD or max(lengths) - min(lengths) <= 2)


def main(argv):
    before_scan = "--before-scan" in argv
    spares_only = "--spares" in argv
    argv = [a for a in argv if a not in ("--before-scan", "--spares")]
    if len(argv) < 3 or argv[0] not in LAYER_LIMIT:
        print(__doc__.strip())
        return 2
    level, def_path, lef_paths = argv[0], argv[1], argv[2:]
    report = Report(level, pending_keys(PENDING))
    try:
        layers, macros = read_lef(lef_paths)
        settings, routing = read_settings(level)
        points, rows, instances, ports, connections, routed, special, regions, supply = read_def(def_path)
        for name, instance in instances.items():
            if instance["master"] not in macros:
                raise Unreadable(f"no LEF for {instance['master']} ({name})")
        print(f"{level}: {def_path}")
        scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", Path(def_path).read_text()).group(1))
        if spares_only:
            spare_cells(report, settings, instances, macros, connections, placement_blockages(def_path, scale))
            spare_clock_leaves(instances, macros, connections, FANOUT_LIMIT)
            print(f"{report.misses} misses")
            return 1 if report.misses else 0
        utilization(report, level, points, rows, instances, macros, settings)
        boxes = orientations(report, level, instances, macros)
        keepouts(report, level, points, rows, instances, macros, settings, boxes, regions)
        if level == TOP:
            partition_pin_side(report, macros[PARTITION], PARTITION)
            top_pin_sides(report, points, ports, boxes, layers)
        else:
            partition_level_pin_side(report, points, ports, settings)
        routing_layers(report, level, layers, ports, routed, routing)
        if level == TOP:
            wide_line_spacing(report, special)
            feed_points(report, points, supply, settings)
        else:
            partition_supply_pins(report, supply)
        spare_cells(report, settings, instances, macros, connections, placement_blockages(def_path, scale))
        if before_scan:
            print("note  scan chains: not judged, since the DEF is from before stitching")
        else:
            scan_chains(report, level, instances, macros, ports, connections)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"MISS  unreadable: {error}")
        return 1
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
