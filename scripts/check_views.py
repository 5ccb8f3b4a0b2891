#!/usr/bin/env python3
"""Holds a block's LEF and Liberty, as the layout tool and the timer read them back, to its final layout.

usage: check_views.py wrapper DEF OUT.v PORTS.txt
       check_views.py check DEF LAYOUT_READBACK TIMING_READBACK
"""

import re
import sys
from collections import Counter, defaultdict

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OPEN_TOLERANCE_UM2 = 0.01

# Clocking of the top's ports: AXI4-Lite and its reset on axi_clk, the scan
# chains on either clock, since they change clock through lockup latches,
# and every other port on clk. The resets have no hold check, test_mode is
# held at 0 by case analysis, and the AXI4-Lite protection inputs and the
# byte offset of the word addresses are not used.
CLOCKS = {"clk", "axi_clk"}
RESETS = {"rst_n", "axi_rst_n"}
UNTIMED = re.compile(r"(test_mode|s_axi_a[rw]prot\[\d+\]|s_axi_a[rw]addr\[[01]\])$")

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
    """The nearest edge that the shape faces, and the strip from the shape out to it."""
    _, x1, y1, x2, y2 = shape
    best = None
    for side, position, low, high in edges_of(outline):
        if side == "north" and position >= y2 and low < x2 and x1 < high:
            gap, strip = position - y2, (x1, y1, x2, position)
        elif side == "south" and position <= y1 and low < x2 and x1 < high:
            gap, strip = y1 - position, (x1, position, x2, y2)
        elif side == "east" and position >= x2 and low < y2 and y1 < high:
            gap, strip = position - x2, (x1, y1, position, y2)
        elif side == "west" and position <= x1 and low < y2 and y1 < high:
            gap, strip = x1 - position, (position, y1, x2, y2)
        else:
            continue
        if best is None or gap < best[0]:
            best = (gap, f"{side} {position:g}", strip)
    return best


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
    if not overlap:
        faults.append("no outline on the OVERLAP layer")
    elif abs(union_area(overlap) - die_area) > 1e-3 or not all(rect_inside(outline, rect) for rect in overlap):
        faults.append(f"the OVERLAP outline covers {union_area(overlap):.1f} um2, not the die's {die_area:.1f}")
    print(f"outline: {len(outline)} vertices, {die_area:,.1f} um2 of a {size[0]:g} by {size[1]:g} um box, "
          f"{len(overlap)} OVERLAP rectangles read back")

    # Obstructions
    # Each layer must be blocked over the whole outline but for the corridors
    # that lead its pins out to their edges, one spacing wider on each side.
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
    print(f"{'layer':<11}{'blocked':>9}{'open beyond the pins':>22}{'over the notch':>16}")
    for layer in ROUTING_LAYERS:
        rects = blocked.get(layer, [])
        share = union_area(rects) / die_area
        uncovered = max(die_area - union_area(rects + corridors[layer]), 0.0)
        outside = sum(1 for rect in rects if not rect_inside(outline, rect))
        print(f"{layer:<11}{share:>8.2%}{uncovered:>18.2f} um2{outside:>16}")
        if uncovered > OPEN_TOLERANCE_UM2:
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
        rounded = Counter((layer, *(round(value, 3) for value in corners)) for layer, *corners in want["shapes"])
        if rounded != Counter((layer, *(round(value, 3) for value in corners)) for layer, *corners in got["shapes"]):
            faults.append(f"pin {name}: its shapes in the LEF differ from the layout's")
        for shape in got.get("shapes", []):
            reach = pin_edge(outline, shape)
            if reach is None:
                faults.append(f"pin {name}: a {shape[0]} shape faces no edge of the outline")
                continue
            gap, edge, strip = reach
            shut = [rect for rect in blocked.get(shape[0], []) if overlaps(rect, strip)]
            if shut:
                faults.append(f"pin {name}: {shape[0]} blocked between the pin and the {edge} edge")
            table[(edge, shape[0], got["use"] if got["use"] in ("POWER", "GROUND") else "SIGNAL", name)] += 1
            worst_gap = max(worst_gap, gap)
    signal = sum(1 for pin in expected.values() if pin["use"] not in ("POWER", "GROUND"))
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


def main(argv):
    try:
        if len(argv) == 5 and argv[1] == "wrapper":
            write_wrapper(argv[2], argv[3], argv[4])
            return 0
        if len(argv) == 5 and argv[1] == "check":
            return check(argv[2], argv[3], argv[4])
    except (OSError, ViewError, KeyError, ValueError) as error:
        print(f"views check: FAIL, {error}")
        return 1
    print(__doc__.split("\n\n")[1], file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
