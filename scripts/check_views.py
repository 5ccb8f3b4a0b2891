#!/usr/bin/env python3
"""Holds a block's LEF and Liberty, as the layout tool and the timer read them back, to its final layout, its
written constraints, as the timer reads them back, to the committed ones, and each SPEF view to the flow's
extraction at the view's corner.

usage: check_views.py wrapper DEF OUT.v PORTS.txt
       check_views.py check DEF LAYOUT_READBACK TIMING_READBACK
       check_views.py sdc WRITTEN.sdc READBACK_FOLDER
       check_views.py spef VIEW.spef NOMINAL.spef SPEF_READBACK

READBACK_FOLDER holds committed.txt and written.txt, the timer's reports on the committed and the written
constraints, and committed.sdc and written.sdc, the same constraints as the timer wrote them out again.
SPEF_READBACK is the timer's wire capacitance of every net, read from the view at its corner and from the
flow's nominal extraction.
"""

import re
import sys
from collections import Counter, defaultdict

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OPEN_TOLERANCE_UM2 = 0.01
SHAPES_LISTED = 5

# Clocking of the ports of both levels: AXI4-Lite and its reset on axi_clk,
# the scan chains on either clock, since they change clock through lockup
# latches, and every other port on clk. The resets have no hold check, and
# test_mode is held at 0 by case analysis at the top. Inputs that no
# register reads have no arc: at the top the AXI4-Lite protection inputs and
# the byte offset of the word addresses, in the partition the sign extension
# of each 16-bit half of link_data (bits 15:12) and bits 0 and 7 of
# cfg_chirps.
CLOCKS = {"clk", "axi_clk"}
RESETS = {"rst_n", "axi_rst_n"}
UNTIMED = re.compile(r"(test_mode|s_axi_a[rw]prot\[\d+\]|s_axi_a[rw]addr\[[01]\]"
                     r"|link_data\[(1[2-5]|2[89]|3[01]|4[4-7]|6[0-3])\]|cfg_chirps\[[07]\])$")

# Commands that a written SDC may hold
SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
                "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
                "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
                "set_disable_timing", "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition",
                "set_max_transition", "set_max_capacitance", "set_max_fanout"}
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")

# The layout tool that writes the constraints and the timer that reads them
# back can each find another register nearest the mean clock arrival,
# because their delays differ in the last picoseconds. Port times may differ
# by that much.
PORT_TIME_TOLERANCE_NS = 0.010

# A SPEF view must read back as the flow's nominal extraction times the
# corner's scale. Both come from the same layout and rules, so only the
# file's five decimals of a picofarad may differ.
CAP_TOLERANCE = 0.005
CAP_FLOOR_FF = 0.01
RESISTANCE_TOLERANCE = 0.005
LARGEST_LISTED = 5
SPEF_ESCAPE = re.compile(r"\\(.)")
CAP_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}

# DEF orientation: where a shape's corner (x, y) goes
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
         "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}


class ViewError(Exception):
    pass


def own_clocks(pin):
    if pin.startswith("s_axi_") or pin == "axi_rst_n":
        return {"axi_clk"}
    return set(CLOCKS) if pin.startswith("scan_") else {"clk"}


def read_layout(path):
    """Die outline as points, and {pin: {direction, use, shapes}} with shapes as (layer, x1, y1, x2, y2) in um."""
    header, body, sections = [], [], False
    with open(path) as stream:
        for line in stream:
            if line.startswith("PINS "):
                body.append(line)
            elif body:
                body.append(line)
                if line.startswith("END PINS"):
                    break
            elif line.startswith(("SPECIALNETS ", "NETS ")):
                break
            sections = sections or line.startswith(("ROW ", "TRACKS ", "GCELLGRID ", "VIAS ", "COMPONENTS "))
            if not sections:
                header.append(line)
    if not body or not body[-1].startswith("END PINS"):
        raise ViewError(f"{path}: no PINS section")
    header = "".join(header)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.MULTILINE)
    die = re.search(r"^DIEAREA (.*?) ;", header, re.MULTILINE)
    if not units or not die:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    outline = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    outline = [(x / dbu, y / dbu) for x, y in outline]

    declared = int(body[0].split()[1])
    pins = {}
    for statement in "".join(body[1:-1]).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", statement, re.DOTALL)
        if not head:
            raise ViewError(f"{path}: can't read pin '{statement.strip()[:60]}'")
        name, rest = head.groups()
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        shapes = []
        for port in re.split(r"\+ PORT\b", rest)[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise ViewError(f"{path}: pin {name} has a port without a place")
            origin_x, origin_y, turn = int(place.group(1)), int(place.group(2)), TURNS[place.group(3)]
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in corners)
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                shapes.append((layer, (origin_x + min(ax, bx)) / dbu, (origin_y + min(ay, by)) / dbu,
                               (origin_x + max(ax, bx)) / dbu, (origin_y + max(ay, by)) / dbu))
        pins[name] = {"direction": direction.group(1) if direction else "?",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(pins) != declared:
        raise ViewError(f"{path}: PINS says {declared}, read {len(pins)}")
    return outline, pins


def write_wrapper(layout_def, out, places):
    """A wrapper that wires every signal port of the layout to the block by name, and each pin's edge."""
    outline, pins = read_layout(layout_def)
    with open(layout_def) as stream:
        design = re.search(r"^DESIGN (\S+) ;", stream.read(4096), re.MULTILINE)
    if not design:
        raise ViewError(f"{layout_def}: no DESIGN")
    ports, sides = {}, []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        entry = ports.setdefault(base, {"direction": pin["direction"].lower(), "bits": []})
        if bit:
            entry["bits"].append(int(bit.group(2)))
        shape = pin["shapes"][0]
        reach = pin_edge(outline, shape)
        if reach is None:
            raise ViewError(f"{layout_def}: pin {name} faces no edge of the die")
        sides.append(f"{name} {shape[0]} {reach[1].split()[0]} " + " ".join(f"{value:g}" for value in shape[1:]))
    declarations, connections = [], []
    for base, entry in sorted(ports.items()):
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        declarations.append(f"  {entry['direction']}{width} {base}")
        connections.append(f"    .{base}({base})")
    with open(out, "w") as stream:
        stream.write("module soc_wrapper (\n" + ",\n".join(declarations) + "\n);\n")
        stream.write(f"  {design.group(1)} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    with open(places, "w") as stream:
        stream.write("\n".join(sides) + "\n")


def read_layout_readback(path):
    size, link, trial, pins, blocked, spacing = None, None, None, defaultdict(dict), defaultdict(list), {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "size":
                size = (float(words[1]), float(words[2]))
            elif words[0] == "pin":
                name, direction, use, layer = words[1:5]
                pin = pins[name]
                pin["direction"], pin["use"] = direction, use
                pin.setdefault("shapes", []).append((layer, *map(float, words[5:9])))
            elif words[0] == "spacing":
                spacing[words[1]] = float(words[2])
            elif words[0] == "obstruction":
                blocked[words[1]].append(tuple(map(float, words[2:6])))
            elif words[0] in ("linked", "link"):
                link = line.strip()
            elif words[0] == "trial":
                trial = line.strip()
    if size is None or link is None:
        raise ViewError(f"{path}: the layout tool's read-back ended early")
    return size, link, trial, pins, blocked, spacing


def read_timing_readback(path):
    libraries, link, current = {}, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "linked":
                link = int(words[1])
            elif words[0] == "library":
                current = libraries.setdefault(words[1], {"cell": words[2], "ports": {}, "arcs": []})
            elif words[0] == "port":
                current["ports"][words[1]] = words[2]
            elif words[0] == "arc":
                current["arcs"].append((words[1].replace("_", " "), words[2], words[3]))
    if link is None or not libraries:
        raise ViewError(f"{path}: the timer's read-back ended early")
    return link, libraries


def edges_of(outline):
    """Each edge of the outline as (side, position, low, high), side being where the outside lies."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    clockwise = area < 0
    edges = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 == x2:
            upward = y2 > y1
            side = "west" if upward == clockwise else "east"
            edges.append((side, x1, min(y1, y2), max(y1, y2)))
        elif y1 == y2:
            rightward = x2 > x1
            side = "north" if rightward == clockwise else "south"
            edges.append((side, y1, min(x1, x2), max(x1, x2)))
        else:
            raise ViewError("the outline has an edge that is not upright or flat")
    return edges


def inside(outline, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def polygon_area(outline):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))) / 2


def union_area(rects):
    """Area covered by axis-parallel rectangles that may overlap."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def rect_inside(outline, rect):
    x1, y1, x2, y2 = rect
    corners_in = all(inside(outline, x, y) or on_boundary(outline, x, y) for x, y in
                     ((x1, y1), (x1, y2), (x2, y1), (x2, y2), ((x1 + x2) / 2, (y1 + y2) / 2)))
    crossing = any(x1 < position < x2 and y1 < high and low < y2 if side in ("west", "east")
                   else y1 < position < y2 and x1 < high and low < x2
                   for side, position, low, high in edges_of(outline))
    return corners_in and not crossing


def on_boundary(outline, x, y):
    return any((position == x and low <= y <= high) if side in ("west", "east") else
               (position == y and low <= x <= high) for side, position, low, high in edges_of(outline))


def pin_edge(outline, shape):
    """The nearest edge that the shape faces, the strip from the shape out to it, and the part of that strip beyond
    the shape."""
    _, x1, y1, x2, y2 = shape
    best = None
    for side, position, low, high in edges_of(outline):
        if side == "north" and position >= y2 and low < x2 and x1 < high:
            gap, strip, beyond = position - y2, (x1, y1, x2, position), (x1, y2, x2, position)
        elif side == "south" and position <= y1 and low < x2 and x1 < high:
            gap, strip, beyond = y1 - position, (x1, position, x2, y2), (x1, position, x2, y1)
        elif side == "east" and position >= x2 and low < y2 and y1 < high:
            gap, strip, beyond = position - x2, (x1, y1, position, y2), (x2, y1, position, y2)
        elif side == "west" and position <= x1 and low < y2 and y1 < high:
            gap, strip, beyond = x1 - position, (position, y1, x2, y2), (position, y1, x1, y2)
        else:
            continue
        if best is None or gap < best[0]:
            best = (gap, f"{side} {position:g}", strip, beyond)
    return best


def wired_layers(path):
    """The routing layers that the layout's wires use, supply grid and fill included."""
    with open(path, "rb") as stream:
        text = stream.read()
    start = text.find(b"\nSPECIALNETS ")
    start = text.find(b"\nNETS ") if start < 0 else start
    if start < 0:
        return set()
    pattern = rb"\b(" + b"|".join(layer.encode() for layer in ROUTING_LAYERS) + rb")\b"
    return {layer.decode() for layer in set(re.findall(pattern, text[start:]))}


def rounded_shapes(shapes):
    return Counter((layer, *(round(value, 3) for value in corners)) for layer, *corners in shapes)


def shape_text(shape):
    return f"{shape[0]} " + " ".join(f"{value:g}" for value in shape[1:])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(layout_def, layout_readback, timing_readback):
    outline, expected = read_layout(layout_def)
    size, link, trial, pins, blocked, spacing = read_layout_readback(layout_readback)
    timing_link, libraries = read_timing_readback(timing_readback)
    faults = []
    die_area = polygon_area(outline)
    xs, ys = [x for x, _ in outline], [y for _, y in outline]

    # Outline
    overlap = blocked.pop("OVERLAP", [])
    if (max(xs) - min(xs), max(ys) - min(ys)) != size:
        faults.append(f"SIZE {size[0]:g} by {size[1]:g} is not the die's bounding box")
    if not overlap and len(outline) > 4:
        faults.append("no outline on the OVERLAP layer, which a block that is not a rectangle needs")
    elif overlap and (abs(union_area(overlap) - die_area) > 1e-3
                      or not all(rect_inside(outline, rect) for rect in overlap)):
        faults.append(f"the OVERLAP outline covers {union_area(overlap):.1f} um2, not the die's {die_area:.1f}")
    print(f"outline: {len(outline)} vertices, {die_area:,.1f} um2 of a {size[0]:g} by {size[1]:g} um box, "
          f"{len(overlap)} OVERLAP rectangles read back")

    # Obstructions
    # Each layer that the layout wires on or the LEF blocks at all must be
    # blocked over the whole outline but for the corridors that lead its pins
    # out to their edges, one spacing wider on each side.
    wired = wired_layers(layout_def)
    corridors = defaultdict(list)
    for name, pin in pins.items():
        for shape in pin.get("shapes", []):
            reach = pin_edge(outline, shape)
            if reach and shape[0] in spacing:
                x1, y1, x2, y2 = reach[2]
                wide = spacing[shape[0]]
                if reach[1].split()[0] in ("north", "south"):
                    x1, x2 = x1 - wide, x2 + wide
                else:
                    y1, y2 = y1 - wide, y2 + wide
                corridors[shape[0]].append((max(x1, min(xs)), max(y1, min(ys)), min(x2, max(xs)), min(y2, max(ys))))
    print(f"{'layer':<11}{'wired':>6}{'blocked':>9}{'open beyond the pins':>22}{'outside':>9}")
    for layer in ROUTING_LAYERS:
        rects = blocked.get(layer, [])
        share = union_area(rects) / die_area
        uncovered = max(die_area - union_area(rects + corridors[layer]), 0.0)
        outside = sum(1 for rect in rects if not rect_inside(outline, rect))
        print(f"{layer:<11}{'yes' if layer in wired else 'no':>6}{share:>8.2%}{uncovered:>18.2f} um2{outside:>9}")
        if (rects or layer in wired) and uncovered > OPEN_TOLERANCE_UM2:
            faults.append(f"{layer} leaves {uncovered:.2f} um2 of the outline open beyond its pins")
        if outside:
            faults.append(f"{layer} has {outside} obstructions outside the outline")

    # Pins
    for name in sorted(set(expected) - set(pins)):
        faults.append(f"pin {name}: missing from the LEF")
    for name in sorted(set(pins) - set(expected)):
        faults.append(f"pin {name}: in the LEF, not in the layout")
    table = Counter()
    worst_gap = 0.0
    for name in sorted(set(expected) & set(pins)):
        want, got = expected[name], pins[name]
        use = "SIGNAL" if got["use"] == "CLOCK" and name in CLOCKS else got["use"]
        if want["direction"] != got["direction"] or want["use"] != use:
            faults.append(f"pin {name}: {got['direction']} {got['use']} in the LEF, "
                          f"{want['direction']} {want['use']} in the layout")
        laid, written = rounded_shapes(want["shapes"]), rounded_shapes(got.get("shapes", []))
        if laid != written:
            faults.append(f"pin {name}: {sum((written - laid).values())} shapes in the LEF that the layout's pin lacks, "
                          f"{sum((laid - written).values())} of the layout's missing")
            for shape in sorted((written - laid).elements())[:SHAPES_LISTED]:
                faults.append(f"pin {name}: {shape_text(shape)} in the LEF, no shape of the layout's pin")
            for shape in sorted((laid - written).elements())[:SHAPES_LISTED]:
                faults.append(f"pin {name}: {shape_text(shape)} of the layout, not in the LEF")
        for shape in got.get("shapes", []):
            reach = pin_edge(outline, shape)
            if reach is None:
                faults.append(f"pin {name}: a {shape[0]} shape faces no edge of the outline")
                continue
            gap, edge, _, beyond = reach
            shut = [rect for rect in blocked.get(shape[0], []) if overlaps(rect, beyond)]
            if shut and got["use"] not in ("POWER", "GROUND"):
                faults.append(f"pin {name}: {shape[0]} blocked between the pin and the {edge} edge")
            table[(edge, shape[0], got["use"] if got["use"] in ("POWER", "GROUND") else "SIGNAL", name)] += 1
            worst_gap = max(worst_gap, gap)
    signal = sum(1 for pin in expected.values() if pin["use"] not in ("POWER", "GROUND"))
    for name in sorted(name for name, pin in expected.items() if pin["use"] in ("POWER", "GROUND")):
        layers = Counter(shape[0] for shape in expected[name]["shapes"])
        print(f"supply pin {name}: {len(expected[name]['shapes'])} shapes in the layout ("
              + ", ".join(f"{count} {layer}" for layer, count in sorted(layers.items()))
              + f"), {len(pins.get(name, {}).get('shapes', []))} in the LEF")
    if not link.startswith("linked") or int(link.split()[2]) != signal:
        faults.append(f"the wrapper in the layout tool: {link}")
    routing = re.fullmatch(r"trial nets (\d+) routed (\d+) violations (\d+)", trial or "")
    if not routing:
        faults.append(f"routing trial: {trial or 'none'}")
    elif routing.group(1) != str(signal) or routing.group(2) != str(signal) or routing.group(3) != "0":
        faults.append(f"routing trial: {routing.group(2)} of {signal} pins routed, "
                      f"{routing.group(3)} violations")

    by_edge = defaultdict(set)
    for (edge, layer, use, name), count in table.items():
        by_edge[(edge, layer, use)].add((name, count))
    print(f"pins: {len(expected)} in the layout ({signal} signal), {len(pins)} read back; "
          f"widest gap between a pin and its edge {worst_gap:.2f} um")
    print(f"{'edge':<16}{'layer':<11}{'use':<8}{'pins':>5}{'shapes':>8}")
    for (edge, layer, use), names in sorted(by_edge.items()):
        print(f"{edge:<16}{layer:<11}{use:<8}{len(names):>5}{sum(count for _, count in names):>8}")
    print(f"routing trial: {trial or 'none'}")

    # Liberty of each corner
    ports = {name: pin["direction"].lower() for name, pin in expected.items() if pin["use"] not in ("POWER", "GROUND")}
    if timing_link != len(ports):
        faults.append(f"the wrapper in the timer links {timing_link} pins, not {len(ports)}")
    for library, cell in libraries.items():
        if cell["cell"] == "none":
            faults.append(f"{library}: no cell of the block")
            continue
        for name in sorted(set(ports) - set(cell["ports"])):
            faults.append(f"{library}: port {name} missing")
        for name in sorted(set(cell["ports"]) - set(ports)):
            faults.append(f"{library}: port {name} not in the layout")
        for name in sorted(set(ports) & set(cell["ports"])):
            if cell["ports"][name] != ports[name]:
                faults.append(f"{library}: port {name} is {cell['ports'][name]}, {ports[name]} in the layout")
        arcs = defaultdict(set)
        for role, start, end in cell["arcs"]:
            arcs[end].add((role, start))
        for name, direction in sorted(ports.items()):
            if name in CLOCKS:
                needed = [{("period", name)}, {("width", name)}]
            elif UNTIMED.match(name):
                continue
            elif direction == "output":
                needed = [{("Reg Clk to Q", clock) for clock in own_clocks(name)}]
            elif name in RESETS:
                needed = [{("setup", clock) for clock in own_clocks(name)}]
            else:
                needed = [{(role, clock) for clock in own_clocks(name)} for role in ("setup", "hold")]
            for choices in needed:
                if not choices & arcs.get(name, set()):
                    role = next(iter(choices))[0]
                    clocks = " or ".join(sorted(clock for _, clock in choices))
                    faults.append(f"{library}: port {name} has no {role} arc from {clocks}")
        roles = Counter(role for role, _, _ in cell["arcs"])
        print(f"{library}: {len(cell['ports'])} ports, {len(cell['arcs'])} arcs ("
              + ", ".join(f"{count} {role}" for role, count in sorted(roles.items())) + ")")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views check: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


def sdc_commands(path):
    """The commands of an SDC file, continuation lines joined, comments left out."""
    commands, pending = [], ""
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line, pending = pending + line, ""
            if line.strip() and not line.lstrip().startswith("#"):
                commands.append(" ".join(line.split()))
    if pending:
        raise ViewError(f"{path}: ends inside a command")
    return commands


def read_sdc_readback(path):
    clocks, times, unconstrained, complete = [], {}, None, False
    with open(path) as stream:
        for line in stream:
            words = line.split(maxsplit=4)
            if not words:
                continue
            if words[0] == "clock":
                clocks.append(line.strip())
            elif words[0] == "port" and len(words) == 5:
                times[tuple(words[1:4])] = words[4].strip()
            elif words[0] == "unconstrained":
                unconstrained = (unconstrained or {}) | {words[1]: int(words[2])}
            elif words[0] == "end":
                complete = True
    if not complete or unconstrained is None:
        raise ViewError(f"{path}: the timer's read-back ended early")
    return clocks, times, unconstrained


def time_values(text):
    """The numbers of a timing report line, and the line with each number replaced by #."""
    values = [float(value) for value in re.findall(r"-?\d+\.\d+", text)]
    return values, re.sub(r"-?\d+\.\d+", "#", text)


def check_sdc(written_sdc, folder):
    faults = []

    # The written file alone
    commands = sdc_commands(written_sdc)
    names = Counter(command.split()[0] for command in commands)
    for name in sorted(set(names) - SDC_COMMANDS):
        faults.append(f"{written_sdc}: {names[name]} '{name}' commands, which are no plain SDC")
    for word in ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff"):
        if any(word in command for command in commands):
            faults.append(f"{written_sdc}: still names {word}")

    # Both as the timer holds them
    held = {source: sdc_commands(f"{folder}/{source}.sdc") for source in ("committed", "written")}
    counts = {source: Counter(command.split()[0] for command in held[source]) for source in held}
    print(f"{'command':<24}{'committed':>10}{'file':>7}{'written':>9}")
    for name in sorted(set(names) | set(counts["committed"]) | set(counts["written"])):
        print(f"{name:<24}{counts['committed'][name]:>10}{names[name]:>7}{counts['written'][name]:>9}")
        if not counts["committed"][name] == names[name] == counts["written"][name]:
            faults.append(f"{name}: {counts['committed'][name]} committed, {names[name]} in the file, "
                          f"{counts['written'][name]} read back")
    masked = {source: Counter(REFERENCE_PIN.sub("-reference_pin PIN", command) for command in held[source])
              for source in held}
    for command in sorted((masked["committed"] - masked["written"]).keys())[:10]:
        faults.append(f"committed, not written: {command}")
    for command in sorted((masked["written"] - masked["committed"]).keys())[:10]:
        faults.append(f"written, not committed: {command}")

    pins = {source: defaultdict(set) for source in held}
    for source in held:
        for command in held[source]:
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command)
            reference = REFERENCE_PIN.search(command)
            if clock and reference:
                pins[source][clock.group(1)].add(reference.group(1))
    print(f"{'clock':<10}reference pins, committed and written")
    for clock in sorted(set(pins["committed"]) | set(pins["written"])):
        for source in held:
            print(f"{clock:<10}{source:<11}{' '.join(sorted(pins[source][clock])) or 'none'}")

    # Timing at the ports
    clocks, times, unconstrained = {}, {}, {}
    for source in held:
        clocks[source], times[source], unconstrained[source] = read_sdc_readback(f"{folder}/{source}.txt")
    if clocks["committed"] != clocks["written"]:
        faults.append("the clocks differ: " + "; ".join(sorted(set(clocks["committed"]) ^ set(clocks["written"]))))
    for side in ("max", "min"):
        if unconstrained["committed"].get(side) != unconstrained["written"].get(side):
            faults.append(f"{unconstrained['committed'].get(side)} unconstrained {side} endpoints committed, "
                          f"{unconstrained['written'].get(side)} written")
    for key in sorted(set(times["committed"]) ^ set(times["written"])):
        faults.append(f"port {key[0]}: {key[2]} at {key[1]} in one read-back only")
    worst = defaultdict(lambda: (0.0, None))
    for key in sorted(set(times["committed"]) & set(times["written"])):
        (committed, shape), (written, other) = time_values(times["committed"][key]), time_values(times["written"][key])
        if shape != other:
            faults.append(f"port {key[0]}: {key[2]} at {key[1]} is '{times['written'][key]}' written, "
                          f"'{times['committed'][key]}' committed")
            continue
        gap = max((abs(a - b) for a, b in zip(committed, written)), default=0.0)
        if gap > worst[key[2]][0]:
            worst[key[2]] = (gap, key)
        if gap > PORT_TIME_TOLERANCE_NS:
            faults.append(f"port {key[0]}: {key[2]} at {key[1]} differs by {gap:.6f} ns")
    ports = {key[0] for key in times["committed"]}
    scenes = {key[1] for key in times["committed"]}
    print(f"clocks: {len(clocks['committed'])} committed, {len(clocks['written'])} written")
    for side in ("max", "min"):
        print(f"unconstrained {side} endpoints: {unconstrained['committed'].get(side)} committed, "
              f"{unconstrained['written'].get(side)} written")
    print(f"ports: {len(ports)} at {len(scenes)} corners")
    for kind in ("arrival", "required", "slack"):
        gap, key = worst[kind]
        where = f" ({key[0]} at {key[1]})" if key else ""
        print(f"  largest {kind} difference {gap:.6f} ns{where}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"sdc check: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


def spef_nets(path, wanted):
    """Header units and design of a SPEF, and the total capacitance (pF) and resistance (ohm) of the wanted
    nets, each in the file's own units scaled to picofarads and ohms."""
    header, index, nets, current, section = {}, {}, {}, None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET "):
                words = line.split()
                name = index.get(words[1]) or SPEF_ESCAPE.sub(r"\1", words[1])
                current = name if name in wanted else None
                if current:
                    nets[current] = [float(words[2]), 0.0]
                section = None
                continue
            if current is None:
                if line.startswith(("*C_UNIT", "*R_UNIT", "*DESIGN ")):
                    words = line.split()
                    header[words[0]] = tuple(word.strip('"') for word in words[1:])
                elif line.startswith("*") and line[1:2].isdigit():
                    words = line.split()
                    name = SPEF_ESCAPE.sub(r"\1", words[1]) if len(words) == 2 else None
                    if name in wanted:
                        index[words[0]] = name
                continue
            if line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*RES":
                words = line.split()
                if len(words) >= 4:
                    nets[current][1] += float(words[3])
    for key in ("*C_UNIT", "*R_UNIT", "*DESIGN"):
        if key not in header:
            raise ViewError(f"{path}: no {key[1:]} line")
    capacitance, resistance = unit_value(path, header["*C_UNIT"], CAP_UNITS), unit_value(path, header["*R_UNIT"], RES_UNITS)
    return header, {name: (cap * capacitance, res * resistance) for name, (cap, res) in nets.items()}


def unit_value(path, unit, scales):
    if len(unit) != 2 or unit[1].upper() not in scales:
        raise ViewError(f"{path}: can't read the unit '{' '.join(unit)}'")
    return float(unit[0]) * scales[unit[1].upper()]


def read_spef_readback(path):
    design, corner, scale, nets, complete = None, None, None, {}, False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "design":
                design = words[1]
            elif words[0] == "corner" and len(words) == 4:
                corner, scale = words[1], float(words[3])
            elif words[0] in ("net", "port") and len(words) == 4:
                nets[words[1]] = (words[0], float(words[2]), float(words[3]))
            elif words[0] == "end":
                complete = True
            else:
                raise ViewError(f"{path}: can't read '{line.strip()[:60]}'")
    if not complete or design is None or corner is None or not nets:
        raise ViewError(f"{path}: the timer's read-back ended early")
    return design, corner, scale, nets


def check_spef(view_spef, nominal_spef, readback):
    design, corner, scale, nets = read_spef_readback(readback)
    faults = []

    # Wire capacitance of every net as the timer reads it
    expected = {name: nominal * scale for name, (_, _, nominal) in nets.items()}
    off = []
    for name, (_, read, _) in nets.items():
        gap = read - expected[name]
        if abs(gap) > CAP_TOLERANCE * expected[name] + CAP_FLOOR_FF:
            off.append((abs(gap) / max(expected[name], CAP_FLOOR_FF), name))
    wired = sum(1 for _, _, nominal in nets.values() if nominal > 0)
    ports = sum(1 for kind, _, _ in nets.values() if kind == "port")
    total_read = sum(read for _, read, _ in nets.values())
    total_nominal = sum(nominal for _, _, nominal in nets.values())
    if off:
        worst = max(off)[1]
        faults.append(f"wire capacitance of {len(off)} of {len(nets)} nets off by more than {CAP_TOLERANCE:.1%}, worst "
                      f"{worst} {nets[worst][1]:.3f} fF read against {expected[worst]:.3f} fF")

    # Header and named nets in the files
    largest = sorted((name for name in nets if name != "clk"), key=lambda name: -nets[name][2])[:LARGEST_LISTED]
    listed = (["clk"] if "clk" in nets else []) + largest
    view_header, view_nets = spef_nets(view_spef, set(listed))
    nominal_header, nominal_nets = spef_nets(nominal_spef, set(listed))
    if view_header["*DESIGN"][0] != design:
        faults.append(f"{view_spef}: DESIGN {view_header['*DESIGN'][0]}, the netlist's is {design}")
    view_c, nominal_c = view_header["*C_UNIT"], nominal_header["*C_UNIT"]
    wanted = float(nominal_c[0]) * scale
    if view_c[1].upper() != nominal_c[1].upper() or abs(float(view_c[0]) - wanted) > 1e-9 * wanted:
        faults.append(f"C_UNIT {' '.join(view_c)}, the {corner} corner's is {wanted:g} {nominal_c[1]} "
                      f"(the nominal {' '.join(nominal_c)} times {scale:g})")
    if [word.upper() for word in view_header["*R_UNIT"]] != [word.upper() for word in nominal_header["*R_UNIT"]]:
        faults.append(f"R_UNIT {' '.join(view_header['*R_UNIT'])}, the nominal file's is "
                      f"{' '.join(nominal_header['*R_UNIT'])}, and resistance is not scaled by corner")
    for name in listed:
        if name not in view_nets or name not in nominal_nets:
            faults.append(f"net {name}: not in {view_spef if name not in view_nets else nominal_spef}")
            continue
        view_r, nominal_r = view_nets[name][1], nominal_nets[name][1]
        if abs(view_r - nominal_r) > RESISTANCE_TOLERANCE * nominal_r + 0.01:
            faults.append(f"net {name}: resistance {view_r:.2f} ohm, {nominal_r:.2f} ohm in the nominal file")

    print(f"{view_spef}: DESIGN {view_header['*DESIGN'][0]}, C_UNIT {' '.join(view_c)}, "
          f"R_UNIT {' '.join(view_header['*R_UNIT'])}")
    print(f"{nominal_spef}: C_UNIT {' '.join(nominal_c)}, R_UNIT {' '.join(nominal_header['*R_UNIT'])}")
    print(f"{corner} corner, wire capacitance scale {scale:g}")
    print(f"nets read back: {len(nets)} ({ports} ports), {wired} with wires; wire capacitance {total_read / 1000:.4f} pF "
          f"read, {total_nominal * scale / 1000:.4f} pF expected ({total_nominal / 1000:.4f} pF nominal)")
    worst_gap = max(((abs(read - expected[name]), name) for name, (_, read, _) in nets.items()), default=(0.0, "none"))
    print(f"largest difference {worst_gap[0]:.5f} fF ({worst_gap[1]})")
    print(f"{'net':<44}{'read (fF)':>11}{'expected':>10}{'nominal':>10}{'R (ohm)':>10}{'nominal':>10}")
    for name in listed:
        _, read, nominal = nets[name]
        view_r = f"{view_nets[name][1]:.2f}" if name in view_nets else "none"
        nominal_r = f"{nominal_nets[name][1]:.2f}" if name in nominal_nets else "none"
        print(f"{name:<44}{read:>11.3f}{expected[name]:>10.3f}{nominal:>10.3f}{view_r:>10}{nominal_r:>10}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"spef check: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


def main(argv):
    try:
        if len(argv) == 5 and argv[1] == "wrapper":
            write_wrapper(argv[2], argv[3], argv[4])
            return 0
        if len(argv) == 5 and argv[1] == "check":
            return check(argv[2], argv[3], argv[4])
        if len(argv) == 4 and argv[1] == "sdc":
            return check_sdc(argv[2], argv[3])
        if len(argv) == 5 and argv[1] == "spef":
            return check_spef(argv[2], argv[3], argv[4])
    except (OSError, ViewError, KeyError, ValueError) as error:
        print(f"views check: FAIL, {error}")
        return 1
    print(__doc__.split("\n\n")[1], file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
