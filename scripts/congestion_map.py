#!/usr/bin/env python3
"""Congestion map of the top's global route, estimated from the router's guides.

usage: congestion_map.py GUIDES DEF PARTITION.lef [--settings ROUTING_LAYERS.tcl]
                         [--png FILE] [--text FILE] [--fail-over PERCENT]

This is an estimate, not the router's own capacity model: an edge holds the
tracks across its gcell less the layer's adjustment, and none over a partition
or outside the die. The router also takes off blockages and pin-access
reservations in each gcell, so its usage differs in places.
"""

import argparse
import math
import re
import struct
import sys
import zlib
from collections import defaultdict

from bus_wiring import DefError, partition_size, regions_of

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal2"}
REGIONS = ["T", "Tf", "Ch", "Cv"]
DIRECTIONS = ["horizontal", "vertical"]
IMAGE_WIDTH = 1100
CAPTION = ("Global route congestion of presence_engine from the router's guides: worst of the horizontal "
           "and vertical gcell edges, blue 0%, green 33%, yellow 67%, red 100% and over; "
           "partitions mid-gray, outside the die light gray")

HEADER = ("Global route congestion estimated from the guides, not the router's own capacity model.\n"
          "Capacity is the tracks across a gcell less the layer adjustment, with none over a partition or\n"
          "outside the die. The router also takes off blockages and pin-access reservations in each gcell.")


class InputError(Exception):
    pass


def direction(layer):
    return "horizontal" if layer in HORIZONTAL else "vertical"


def layer_range(text, source):
    names = text.split("-")
    for name in names:
        if name not in LAYERS:
            raise InputError(f"{source}: unknown layer {name}")
    first, last = LAYERS.index(names[0]), LAYERS.index(names[-1])
    return LAYERS[first:last + 1]


# Router settings

def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    signal = re.search(r"^\s*set_routing_layers\b.*?-signal\s+(\S+)", text, re.MULTILINE)
    if not signal:
        raise InputError(f"{path}: no set_routing_layers -signal")
    layers = layer_range(signal.group(1), path)
    adjustment = {layer: 0.0 for layer in layers}
    for names, value in re.findall(r"^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)",
                                   text, re.MULTILINE):
        for layer in layer_range(names, path):
            adjustment[layer] = float(value)
    return layers, adjustment


# Layout

def read_lef(path):
    with open(path) as handle:
        macro = re.search(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE)
    if not macro:
        raise InputError(f"{path}: no MACRO")
    try:
        return (macro.group(1), *partition_size(path))
    except DefError as error:
        raise InputError(str(error))


def read_def(path, master):
    """Units, die polygon, gcell grid, tracks and the partitions, up to the end of COMPONENTS."""
    found = {"dbu": None, "die": None, "grid": {}, "tracks": {}, "partitions": {}}
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                placed = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                  statement, re.DOTALL)
                statement = ""
                if placed and placed.group(2) == master:
                    name = placed.group(1).replace("\\", "")
                    found["partitions"][name] = (int(placed.group(3)), int(placed.group(4)), placed.group(5))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                found["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                found["die"] = points
            elif words[0] == "GCELLGRID":
                found["grid"][words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] == "TRACKS":
                for layer in words[8:-1]:
                    found["tracks"][(layer, words[1])] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] == "COMPONENTS":
                in_components = True
    if found["dbu"] is None or not found["die"] or len(found["die"]) < 4:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not found["partitions"]:
        raise InputError(f"{path}: no placed {master} instances")
    return found


def cross_section(polygon, axis, at):
    """Closed intervals of the die along a line x = at (axis 'x') or y = at (axis 'y')."""
    cuts = []
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if axis == "x" and y1 == y2 and min(x1, x2) <= at < max(x1, x2):
            cuts.append(y1)
        if axis == "y" and x1 == x2 and min(y1, y2) <= at < max(y1, y2):
            cuts.append(x1)
    cuts.sort()
    return list(zip(cuts[0::2], cuts[1::2]))


def subtract(intervals, blocked):
    free = []
    for low, high in intervals:
        pieces = [(low, high)]
        for block_low, block_high in blocked:
            pieces = [piece for a, b in pieces
                      for piece in ((a, min(b, block_low - 1)), (max(a, block_high + 1), b)) if piece[0] <= piece[1]]
        free += pieces
    return free


def tracks_between(track, low, high):
    start, count, step = track
    first = max(0, -(-(low - start) // step))
    last = min(count - 1, (high - start) // step)
    return max(0, last - first + 1)


class Grid:
    def __init__(self, layout, gcell):
        xs = [x for x, _ in layout["die"]]
        ys = [y for _, y in layout["die"]]
        self.die_high = (max(xs), max(ys))
        self.axes = {}
        for axis, values in (("X", xs), ("Y", ys)):
            if axis in layout["grid"]:
                start, count, step = layout["grid"][axis]
            else:
                start, step = 0, gcell
                count = max(1, max(values) // step)
            self.axes[axis] = (start, count, step)
        self.columns = self.axes["X"][1]
        self.rows = self.axes["Y"][1]

    def index(self, axis, value):
        start, count, step = self.axes[axis]
        return min(max((value - start) // step, 0), count - 1)

    # The last gcell reaches the die's edge, as the router's grid does.
    def span(self, axis, i):
        start, count, step = self.axes[axis]
        high = start + (i + 1) * step
        if i == count - 1:
            high = max(high, self.die_high[0 if axis == "X" else 1])
        return start + i * step, high


# Guides

def read_guides(path, grid, routing_layers):
    """Demand on each gcell edge and layer, counting a net once per edge."""
    demand = {layer: defaultdict(int) for layer in routing_layers}
    nets = boxes = 0
    net = None
    edges = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if net is None:
                if len(words) != 1 or words[0] in "()":
                    raise InputError(f"{where}: expected a net name, read '{line.strip()[:60]}'")
                net = words[0]
                opened = False
                continue
            if not opened:
                if words != ["("]:
                    raise InputError(f"{where}: expected '(' after {net}")
                opened = True
                continue
            if words == [")"]:
                for layer, column, row in edges:
                    demand[layer][(column, row)] += 1
                nets += 1
                net = None
                edges = set()
                continue
            if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                raise InputError(f"{where}: can't read '{line.strip()[:60]}'")
            x1, y1, x2, y2 = map(int, words[:4])
            layer = words[4]
            if layer not in LAYERS:
                raise InputError(f"{where}: unknown layer {layer}")
            if x2 <= x1 or y2 <= y1:
                raise InputError(f"{where}: empty box")
            boxes += 1
            first_column, last_column = grid.index("X", x1), grid.index("X", x2 - 1)
            first_row, last_row = grid.index("Y", y1), grid.index("Y", y2 - 1)
            along_x, along_y = last_column > first_column, last_row > first_row
            if not along_x and not along_y:
                continue
            if layer not in routing_layers:
                raise InputError(f"{where}: wire on {layer}, which is not a routing layer")
            if along_x and along_y:
                raise InputError(f"{where}: box spans gcells in both directions")
            if along_x != (layer in HORIZONTAL):
                raise InputError(f"{where}: wire across the preferred direction of {layer}")
            if along_x:
                edges.update((layer, column, first_row) for column in range(first_column, last_column))
            else:
                edges.update((layer, first_column, row) for row in range(first_row, last_row))
    if net is not None:
        raise InputError(f"{path}: net {net} is not closed")
    if boxes == 0:
        raise InputError(f"{path}: no guides")
    return demand, nets, boxes


# Capacity

def capacities(layout, grid, routing_layers, adjustment):
    """Adjusted tracks across each gcell edge of every routing layer, none over a partition or outside the die."""
    blocks = [(x, y, x + width, y + height) for x, y, width, height in layout["partition_boxes"]]
    capacity = {}
    for layer in routing_layers:
        axis = "Y" if layer in HORIZONTAL else "X"
        if (layer, axis) not in layout["tracks"]:
            raise InputError(f"no {axis} tracks on {layer} in the DEF")
        track = layout["tracks"][(layer, axis)]
        table = {}
        # Edges between gcells along the layer's direction lie on the grid lines across it.
        if layer in HORIZONTAL:
            lines, cells, across = grid.columns - 1, grid.rows, "Y"
        else:
            lines, cells, across = grid.rows - 1, grid.columns, "X"
        for i in range(lines):
            if layer in HORIZONTAL:
                at = grid.span("X", i + 1)[0]
                blocked = sorted((b[1], b[3]) for b in blocks if b[0] <= at <= b[2])
                free = subtract(cross_section(layout["die"], "x", at), blocked)
            else:
                at = grid.span("Y", i + 1)[0]
                blocked = sorted((b[0], b[2]) for b in blocks if b[1] <= at <= b[3])
                free = subtract(cross_section(layout["die"], "y", at), blocked)
            for j in range(cells):
                low, high = grid.span(across, j)
                tracks = sum(tracks_between(track, max(low, a), min(high - 1, b)) for a, b in free)
                # Rounded down to whole tracks, which matches the derating the
                # router logs for each layer.
                value = math.floor(tracks * (1 - adjustment[layer]) + 1e-9)
                if value:
                    table[(i, j) if layer in HORIZONTAL else (j, i)] = value
        capacity[layer] = table
    return capacity


def gcell_tracks(layout, grid, layer, adjustment):
    """Fewest and most tracks, and adjusted capacity, across a whole gcell away from the die edge."""
    axis = "Y" if layer in HORIZONTAL else "X"
    track = layout["tracks"][(layer, axis)]
    counts = {tracks_between(track, low, high - 1)
              for low, high in (grid.span(axis, i) for i in range(1, grid.axes[axis][1] - 1))}
    return [(value, math.floor(value * (1 - adjustment) + 1e-9)) for value in (min(counts), max(counts))]


# Report

def percent(usage):
    return "no capacity" if math.isinf(usage) else f"{100 * usage:.0f}%"


def edge_place(grid, layer_direction, key, dbu):
    column, row = key
    if layer_direction == "horizontal":
        x = grid.span("X", column + 1)[0] / dbu
        low, high = (v / dbu for v in grid.span("Y", row))
        return f"x {x:.1f}, y {low:.1f} to {high:.1f}"
    y = grid.span("Y", row + 1)[0] / dbu
    low, high = (v / dbu for v in grid.span("X", column))
    return f"x {low:.1f} to {high:.1f}, y {y:.1f}"


def usage_of(demand, capacity):
    if capacity:
        return demand / capacity
    return math.inf if demand else 0.0


def analyse(grid, routing_layers, demand, capacity):
    """Usage per layer and per direction for every edge that has capacity or demand."""
    per_layer = {}
    for layer in routing_layers:
        keys = set(capacity[layer]) | set(demand[layer])
        per_layer[layer] = {key: (demand[layer].get(key, 0), capacity[layer].get(key, 0)) for key in keys}
    per_direction = {}
    for name in DIRECTIONS:
        table = defaultdict(lambda: [0, 0])
        for layer in routing_layers:
            if direction(layer) != name:
                continue
            for key, (used, available) in per_layer[layer].items():
                table[key][0] += used
                table[key][1] += available
        per_direction[name] = {key: tuple(value) for key, value in table.items()}
    return per_layer, per_direction


def gcell_usage(grid, per_direction):
    """Worst direction usage of the edges around each gcell, with the edge that sets it."""
    worst = {}
    for name, table in per_direction.items():
        for key, (used, available) in table.items():
            usage = usage_of(used, available)
            column, row = key
            neighbour = (column + 1, row) if name == "horizontal" else (column, row + 1)
            for cell in (key, neighbour):
                if cell not in worst or usage > worst[cell][0]:
                    worst[cell] = (usage, name, key, used, available)
    return worst


def summary(args, layout, grid, routing_layers, adjustment, nets, boxes, per_layer, per_direction, worst):
    dbu = layout["dbu"]
    lines = [HEADER, ""]
    lines.append(f"Guides {args.guides}: {nets} nets, {boxes} boxes; layout {args.layout}")
    lines.append(f"Gcells {grid.columns} x {grid.rows}, {grid.axes['X'][2] / dbu:g} um")
    lines.append("")
    lines.append(f"{'layer':<10} {'direction':<10} {'pitch':>6} {'adjust':>6} {'tracks':>8} {'capacity':>8}")
    for layer in routing_layers:
        pitch = layout["tracks"][(layer, "Y" if layer in HORIZONTAL else "X")][2] / dbu
        (few, few_capacity), (most, most_capacity) = gcell_tracks(layout, grid, layer, adjustment[layer])
        tracks = f"{few}" if few == most else f"{few} to {most}"
        capacity = f"{few_capacity}" if few_capacity == most_capacity else f"{few_capacity} to {most_capacity}"
        lines.append(f"{layer:<10} {direction(layer):<10} {pitch:6.2f} {adjustment[layer]:6.2f} {tracks:>8} {capacity:>8}")

    lines.append("")
    lines.append("Edges with capacity or demand, and those over 80% and over 100% of capacity")
    lines.append(f"{'layers':<12} {'edges':>6} {'demand':>7} {'>80%':>6} {'>100%':>6}  worst")
    rows = [(layer, per_layer[layer], direction(layer)) for layer in routing_layers]
    rows += [(name, per_direction[name], name) for name in DIRECTIONS]
    shares = {}
    for label, table, layer_direction in rows:
        over_80 = over_100 = 0
        top = None
        for key, (used, available) in table.items():
            usage = usage_of(used, available)
            over_80 += usage > 0.8
            over_100 += usage > 1.0
            if used and (top is None or (usage, key) > (top[0], top[1])):
                top = (usage, key, used, available)
        total = sum(used for used, _ in table.values())
        text = "none"
        if top:
            text = f"{percent(top[0])} ({top[2]} of {top[3]}) at {edge_place(grid, layer_direction, top[1], dbu)}"
        lines.append(f"{label:<12} {len(table):6d} {total:7d} {over_80:6d} {over_100:6d}  {text}")
        if label in DIRECTIONS:
            shares[label] = (over_80, len(table))

    lines.append("")
    shown = ", ".join(f"{name} {count} of {edges} ({100 * count / edges if edges else 0:.2f}%)"
                      for name, (count, edges) in shares.items())
    lines.append(f"Edges over 80%: {shown}")

    lines.append("")
    lines.append("Worst gcell per region (worst edge around it, all layers of its direction)")
    boxes_um = layout["regions"]
    for region in REGIONS:
        x1, y1, x2, y2 = boxes_um[region]
        best = None
        for cell, value in worst.items():
            cx, cy = (sum(grid.span(axis, i)) / 2 / dbu for axis, i in zip("XY", cell))
            if x1 <= cx < x2 and y1 <= cy < y2 and (best is None or value[0] > best[1][0]):
                best = (cell, value)
        if best is None:
            lines.append(f"{region:<3} no edges")
            continue
        (column, row), (usage, name, key, used, available) = best
        xl, xh = (v / dbu for v in grid.span("X", column))
        yl, yh = (v / dbu for v in grid.span("Y", row))
        lines.append(f"{region:<3} {percent(usage):>11} gcell x {xl:.1f} to {xh:.1f}, y {yl:.1f} to {yh:.1f}, "
                     f"{name} edge at {edge_place(grid, name, key, dbu)}, {used} of {available}")
    return lines


def failures(grid, dbu, routing_layers, per_layer, per_direction, limit):
    over = []
    tables = [(layer, per_layer[layer], direction(layer)) for layer in routing_layers]
    tables += [(name, per_direction[name], name) for name in DIRECTIONS]
    for order, (label, table, layer_direction) in enumerate(tables):
        for key, (used, available) in table.items():
            usage = usage_of(used, available)
            if 100 * usage > limit:
                over.append((-usage, order, key[1], key[0], label, layer_direction, used, available))
    return [(-usage, label, edge_place(grid, layer_direction, (column, row), dbu), used, available)
            for usage, _, row, column, label, layer_direction, used, available in sorted(over)]


# Picture

SCALE = [(0.0, (40, 70, 200)), (1 / 3, (40, 170, 80)), (2 / 3, (240, 215, 50)), (1.0, (215, 35, 35))]
PARTITION_GRAY = (140, 140, 140)
OUTSIDE_GRAY = (222, 222, 222)
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "%": ["101", "001", "010", "100", "101"],
}


def colour(usage):
    if usage >= 1.0:
        return SCALE[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if usage <= high:
            t = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def png(path, width, height, pixels, text):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + text.encode("latin-1", "replace")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, layout, grid, worst, comment):
    dbu = layout["dbu"]
    die = layout["die"]
    width_um = grid.die_high[0] / dbu
    height_um = grid.die_high[1] / dbu
    scale = IMAGE_WIDTH / width_um
    map_height = round(height_um * scale)
    blocks = layout["partition_boxes"]

    # Gcell colours, by the gcell's centre
    cell_rgb = {}
    for row in range(grid.rows):
        cy = sum(grid.span("Y", row)) // 2
        inside = cross_section(die, "y", cy)
        for column in range(grid.columns):
            cx = sum(grid.span("X", column)) // 2
            if not any(a <= cx <= b for a, b in inside):
                cell_rgb[(column, row)] = OUTSIDE_GRAY
            elif any(x <= cx <= x + w and y <= cy <= y + h for x, y, w, h in blocks):
                cell_rgb[(column, row)] = PARTITION_GRAY
            else:
                cell_rgb[(column, row)] = colour(worst.get((column, row), (0.0,))[0])

    columns = [grid.index("X", round((px + 0.5) / scale * dbu)) for px in range(IMAGE_WIDTH)]
    pixels = []
    for py in range(map_height):
        row = grid.index("Y", round((map_height - py - 0.5) / scale * dbu))
        line = bytearray()
        for column in columns:
            line.extend(cell_rgb[(column, row)])
        pixels.append(line)

    # Colour bar from 0 to 100%, with its labels below
    legend = [bytearray(b"\xff" * 3 * IMAGE_WIDTH) for _ in range(34)]
    bar_left, bar_width = 20, 400
    for y in range(6, 18):
        for x in range(bar_width + 1):
            legend[y][3 * (bar_left + x):3 * (bar_left + x) + 3] = bytes(colour(x / bar_width))
    for value in (0, 25, 50, 75, 100):
        x0 = bar_left + bar_width * value // 100
        label = f"{value}%" if value == 100 else str(value)
        x0 -= (8 * len(label) - 2) // 2
        for k, character in enumerate(label):
            for gy, bits in enumerate(GLYPHS[character]):
                for gx, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(2):
                            for dx in range(2):
                                x = x0 + k * 8 + 2 * gx + dx
                                legend[21 + 2 * gy + dy][3 * x:3 * x + 3] = b"\x00\x00\x00"
    png(path, IMAGE_WIDTH, map_height + len(legend), pixels + legend, comment)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("guides")
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("lef", metavar="PARTITION.lef")
    parser.add_argument("--settings", default="flow/presence_engine/routing_layers.tcl")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um where the DEF has no GCELLGRID")
    parser.add_argument("--png")
    parser.add_argument("--text")
    parser.add_argument("--fail-over", type=float, metavar="PERCENT")
    args = parser.parse_args()

    try:
        routing_layers, adjustment = read_settings(args.settings)
        master, width, height = read_lef(args.lef)
        layout = read_def(args.layout, master)
        dbu = layout["dbu"]
        layout["partition_boxes"] = [(x, y, round(width * dbu), round(height * dbu))
                                     for x, y, _ in layout["partitions"].values()]
        try:
            layout["regions"] = regions_of([(x / dbu, y / dbu) for x, y in layout["die"]],
                                           {name: (master, x / dbu, y / dbu, orient)
                                            for name, (x, y, orient) in layout["partitions"].items()},
                                           (width, height))
        except DefError as error:
            raise InputError(f"{args.layout}: {error}")
        grid = Grid(layout, round(args.gcell * dbu))
        demand, nets, boxes = read_guides(args.guides, grid, routing_layers)
        capacity = capacities(layout, grid, routing_layers, adjustment)
    except (OSError, ValueError, InputError) as error:
        print(f"congestion map: {error}")
        return 1

    per_layer, per_direction = analyse(grid, routing_layers, demand, capacity)
    worst = gcell_usage(grid, per_direction)
    lines = summary(args, layout, grid, routing_layers, adjustment, nets, boxes,
                    per_layer, per_direction, worst)

    status = 0
    if args.fail_over is not None:
        over = failures(grid, dbu, routing_layers, per_layer, per_direction, args.fail_over)
        lines.append("")
        if over:
            lines.append(f"FAIL: {len(over)} edge usages over {args.fail_over:g}%")
            for usage, label, place, used, available in over[:10]:
                lines.append(f"  {label:<10} {percent(usage):>11} ({used} of {available}) at {place}")
            if len(over) > 10:
                lines.append(f"  and {len(over) - 10} more")
            status = 1
        else:
            lines.append(f"PASS: no edge over {args.fail_over:g}% on any layer or direction")

    print("\n".join(lines))
    source = f"scripts/congestion_map.py from {args.guides} and {args.layout}"
    if args.text:
        with open(args.text, "w") as handle:
            handle.write(f"{CAPTION}\nMade by {source}\n\n" + "\n".join(lines) + "\n")
    if args.png:
        draw(args.png, layout, grid, worst, f"{CAPTION}. Made by {source}.")
    return status


if __name__ == "__main__":
    sys.exit(main())
