#!/usr/bin/env python3
"""Counts the top's routed bus wiring per bus, layer and channel.

usage: bus_wiring.py ROUTED.def PARTITION.lef [CONGESTION.rpt]
"""

import re
import sys
from collections import defaultdict

HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal2"}
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
PARTITIONS = [f"u_partition_{p}" for p in range(4)]
CUTS = 9

# Direction of the buses in each channel. The cut lines run across them, so
# every wire that crosses a cut takes one of the channel's tracks.
CHANNEL_FLOW = {"Ch": "horizontal", "Cv": "vertical", "Tf": "vertical"}


class DefError(Exception):
    pass


def partition_size(path):
    with open(path) as handle:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.MULTILINE)
    if not size:
        raise DefError(f"{path}: no SIZE")
    return float(size.group(1)), float(size.group(2))


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise DefError(f"no {name} section")
    return found.group(1)


def wires(routing, dbu, special):
    """Straight segments of a ROUTED clause as (layer, x1, y1, x2, y2, width)."""
    segments = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        width = 0.0
        if special and len(words) > 1 and re.fullmatch(r"\d+", words[1]):
            width = int(words[1]) / dbu
        piece = re.sub(r"RECT\s*\([^)]*\)", " ", piece)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x) / dbu
            py = last[1] if y == "*" else int(y) / dbu
            if px is None or py is None:
                raise DefError(f"can't read route '{piece.strip()[:60]}'")
            points.append((px, py))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            segments.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width))
    return segments


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.MULTILINE)
    if not units or not die:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    polygon = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", text, re.MULTILINE):
        tracks[(layer, axis)] = (int(start) / dbu, int(count), int(step) / dbu)

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|COVER)\s+"
            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS"), re.MULTILINE):
        components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orient)
    declared = re.search(r"^COMPONENTS\s+(\d+)", text, re.MULTILINE)
    if len(components) != int(declared.group(1)):
        raise DefError(f"COMPONENTS says {declared.group(1)}, read {len(components)}")

    nets = {}
    for statement in section(text, "NETS").split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)(.*?)(?=\+|$)", statement, re.DOTALL)
        if not head:
            raise DefError(f"can't read net '{statement.strip()[:60]}'")
        pins = [(owner.replace("\\", ""), pin.replace("\\", ""))
                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        routed = re.search(r"\+\s*ROUTED(.*)", statement, re.DOTALL)
        segments = wires("ROUTED" + routed.group(1), dbu, False) if routed else []
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        nets[head.group(1).replace("\\", "")] = {
            "pins": pins, "segments": segments, "use": use.group(1) if use else "SIGNAL"}

    declared = re.search(r"^NETS\s+(\d+)", text, re.MULTILINE)
    if len(nets) != int(declared.group(1)):
        raise DefError(f"NETS says {declared.group(1)}, read {len(nets)}")

    straps = []
    for statement in section(text, "SPECIALNETS").split(";"):
        routed = re.search(r"\+\s*ROUTED(.*)", statement, re.DOTALL)
        if routed:
            straps += [s for s in wires("ROUTED" + routed.group(1), dbu, True) if s[5] > 0]
    return polygon, tracks, components, nets, straps


def regions_of(polygon, components, size):
    width, height = size
    boxes = {}
    for name in PARTITIONS:
        if name not in components:
            raise DefError(f"no {name}")
        _, x, y, _ = components[name]
        boxes[name] = (x, y, x + width, y + height)
    p0, p1, p2, p3 = (boxes[name] for name in PARTITIONS)

    # The vertical arm's inner edge and Tf's corners come from the outline
    top = max(y for _, y in polygon)
    x_cv = max(x for x, y in polygon if y == top)
    inner = [y for x, y in polygon if x == x_cv and y != top]
    if len(inner) != 1:
        raise DefError("outline has no single inner corner below the vertical arm")
    y_tf = inner[0]
    corner = [x for x, y in polygon if y == y_tf and x != x_cv]
    if len(corner) != 1:
        raise DefError("outline has no single corner for Tf")
    x_tf = corner[0]

    boxes["T"] = (p1[2], 0.0, p0[0], p1[3])
    boxes["Ch"] = (0.0, p1[3], p2[2], p2[1])
    boxes["Tf"] = (p2[2], p1[3], x_tf, y_tf)
    boxes["Cv"] = (p3[2], y_tf, x_cv, top)
    return boxes


def partition_bus(owner, pin):
    index = owner[-1]
    if pin.startswith("link_"):
        return f"link and credit, P{index}"
    if pin.startswith("result_"):
        return f"result, P{index}"
    if pin == "clk":
        return f"clock, P{index}"
    return f"reset, configuration and scan, P{index}"


def bus_of(owner, pin):
    if owner == "PIN":
        if pin.startswith("cube_"):
            return "cube"
        if re.match(r"(s_axi_|zone_|axi_clk$|axi_rst_n$)", pin):
            return "AXI4-Lite, zone stream, zone_irq"
        return None
    if owner in PARTITIONS:
        return partition_bus(owner, pin)
    return None


def free_tracks(tracks, straps, layer, low, high, cut, flow):
    """Preferred-direction tracks of a layer between low and high, less those under a strap at the cut."""
    axis = "Y" if layer in HORIZONTAL else "X"
    if (layer, axis) not in tracks:
        raise DefError(f"no {axis} tracks on {layer}")
    start, count, step = tracks[(layer, axis)]
    positions = [start + i * step for i in range(count) if low <= start + i * step <= high]
    blocked = set()
    for strap_layer, x1, y1, x2, y2, width in straps:
        if strap_layer != layer:
            continue
        if flow == "horizontal" and x1 <= cut <= x2 and y1 == y2:
            blocked |= {p for p in positions if abs(p - y1) < width / 2 + step / 2}
        if flow == "vertical" and y1 <= cut <= y2 and x1 == x2:
            blocked |= {p for p in positions if abs(p - x1) < width / 2 + step / 2}
    return len(positions), len(positions) - len(blocked)


def read_congestion(path):
    """Overflowing gcells of a global route report as (kind, capacity, usage, box, nets)."""
    with open(path) as handle:
        text = handle.read()
    found = []
    for block in re.split(r"^violation type:", text, flags=re.MULTILINE)[1:]:
        kind = block.splitlines()[0].strip()
        comment = re.search(r"capacity:(\d+)\s+usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not comment or not box:
            raise DefError(f"{path}: can't read '{block.strip()[:60]}'")
        nets = [n.replace("\\", "") for n in re.findall(r"net:(\S+)", block)]
        found.append((kind, int(comment.group(1)), int(comment.group(2)),
                      tuple(float(v) for v in box.groups()), nets))
    if not found and "violation" in text:
        raise DefError(f"{path}: no violation read")
    return found


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip())
        return 2
    try:
        return report(argv)
    except (OSError, DefError) as error:
        print(f"bus wiring: {error}")
        return 1


def report(argv):
    size = partition_size(argv[1])
    polygon, tracks, components, nets, straps = read_def(argv[0])
    if not any(net["segments"] for net in nets.values()):
        raise DefError(f"{argv[0]} has no routed nets")
    boxes = regions_of(polygon, components, size)
    congestion = read_congestion(argv[2]) if len(argv) == 3 else None

    # Buses by the pins their nets reach
    bus_nets = defaultdict(set)
    net_buses = defaultdict(set)
    for name, net in nets.items():
        for owner, pin in net["pins"]:
            bus = bus_of(owner, pin)
            if bus:
                bus_nets[bus].add(name)
                net_buses[name].add(bus)

    # A cell's origin is its lower-left corner, so a region owns its west and
    # south edges but not its east and north ones.
    def region(x, y):
        for key in ("Ch", "Cv", "Tf", "T") + tuple(PARTITIONS):
            x1, y1, x2, y2 = boxes[key]
            if x1 <= x < x2 and y1 <= y < y2:
                return key
        return "outside"

    print("Regions (um)")
    for key in ("T", "Tf", "Ch", "Cv") + tuple(PARTITIONS):
        x1, y1, x2, y2 = boxes[key]
        print(f"  {key:<14} {x1:9.2f} {y1:9.2f} {x2:9.2f} {y2:9.2f}")

    # Buses
    print()
    print("Buses: signals, routed signals, routed length per layer (um), and the units' registers")
    stations = defaultdict(list)
    for name, (master, x, y, _) in components.items():
        match = re.match(r"(u_link_station_\d|u_cube_input|u_zone_stream|u_reset_pipeline|u_axi_lite_slave)\.", name)
        if match and ("_DFF" in name or master.startswith("sg13g2_sdf")):
            stations[match.group(1)].append((x, y))
    for bus in sorted(bus_nets):
        length = defaultdict(float)
        for name in bus_nets[bus]:
            for layer, x1, y1, x2, y2, _ in nets[name]["segments"]:
                length[layer] += (x2 - x1) + (y2 - y1)
        layers = ", ".join(f"{layer} {length[layer]:.0f}" for layer in SIGNAL_LAYERS if length[layer] >= 1)
        routed = sum(1 for name in bus_nets[bus] if nets[name]["segments"])
        print(f"  {bus:<38} {len(bus_nets[bus]):4d} {routed:4d}  {layers}")
    for unit, places in sorted(stations.items()):
        counts = defaultdict(int)
        for x, y in places:
            counts[region(x, y)] += 1
        xs, ys = [p[0] for p in places], [p[1] for p in places]
        where = ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
        print(f"  registers of {unit:<20} {len(places):4d} in {where}, "
              f"x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f}")

    # Channels
    print()
    print("Channels: wires crossing cut lines across the bus, worst cut")
    print(f"  {'channel':<8} {'cut at':>9} {'layer':<10} {'nets':>5} {'tracks':>7} {'free':>5} {'use':>5}")
    for channel, flow in CHANNEL_FLOW.items():
        x1, y1, x2, y2 = boxes[channel]
        worst = None
        profile = []
        for i in range(1, CUTS + 1):
            if flow == "horizontal":
                cut = x1 + (x2 - x1) * i / (CUTS + 1)
            else:
                cut = y1 + (y2 - y1) * i / (CUTS + 1)
            crossing = defaultdict(set)
            for name, net in nets.items():
                for layer, sx1, sy1, sx2, sy2, _ in net["segments"]:
                    if flow == "horizontal" and sx1 < cut < sx2 and y1 <= sy1 <= y2:
                        crossing[layer].add(name)
                    if flow == "vertical" and sy1 < cut < sy2 and x1 <= sx1 <= x2:
                        crossing[layer].add(name)
            total = len(set().union(*crossing.values())) if crossing else 0
            profile.append(f"{cut:.0f}: {total}")
            if worst is None or total > worst[1]:
                worst = (cut, total, crossing)
        cut, total, crossing = worst
        low, high = (y1, y2) if flow == "horizontal" else (x1, x2)
        all_tracks = all_free = 0
        for layer in SIGNAL_LAYERS:
            if (layer in HORIZONTAL) != (flow == "horizontal"):
                continue
            count, free = free_tracks(tracks, straps, layer, low, high, cut, flow)
            all_tracks += count
            all_free += free
            used = len(crossing.get(layer, ()))
            print(f"  {channel:<8} {cut:9.2f} {layer:<10} {used:5d} {count:7d} {free:5d} "
                  f"{100 * used / free if free else 0:4.0f}%")
        wrong = sum(len(v) for k, v in crossing.items() if (k in HORIZONTAL) != (flow == "horizontal"))
        buses = defaultdict(int)
        for name in set().union(*crossing.values()) if crossing else set():
            for bus in net_buses.get(name, {"other top nets"}):
                buses[bus] += 1
        print(f"  {channel:<8} {cut:9.2f} {'all':<10} {total:5d} {all_tracks:7d} {all_free:5d} "
              f"{100 * total / all_free if all_free else 0:4.0f}%  ({wrong} on layers across the flow)")
        for bus, count in sorted(buses.items()):
            print(f"  {'':<8} {'':>9} {bus:<38} {count:4d}")
        print(f"  {'':<8} every cut: {', '.join(profile)}")

    # Top wiring over the partitions
    print()
    over = defaultdict(float)
    for name, net in nets.items():
        for layer, sx1, sy1, sx2, sy2, _ in net["segments"]:
            for partition in PARTITIONS:
                px1, py1, px2, py2 = boxes[partition]
                # Pin access reaches at most a micron into the partition
                ox = min(sx2, px2 - 1.0) - max(sx1, px1 + 1.0)
                oy = min(sy2, py2 - 1.0) - max(sy1, py1 + 1.0)
                if ox >= 0 and oy >= 0:
                    over[partition] += max(ox, oy)
    print("Top signal wiring over the partitions, more than 1 um inside: "
          + ", ".join(f"{p} {over[p]:.1f} um" for p in PARTITIONS))

    # Global route overflow by region
    if congestion is not None:
        print()
        print(f"Global route overflow: {len(congestion)} gcells in the report")
        for kind, capacity, usage, (bx1, by1, bx2, by2), names in congestion:
            buses = defaultdict(int)
            for name in names:
                for bus in net_buses.get(name, {"other top nets"}):
                    buses[bus] += 1
            print(f"  {region((bx1 + bx2) / 2, (by1 + by2) / 2):<4} x {bx1:.1f} to {bx2:.1f}, y {by1:.1f} to {by2:.1f}, "
                  f"{kind}, usage {usage} of {capacity}; nets: "
                  + ", ".join(f"{bus} {n}" for bus, n in sorted(buses.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
