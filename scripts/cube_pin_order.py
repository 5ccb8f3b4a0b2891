#!/usr/bin/env python3
"""Writes the cube port's pin order along T's north edge from the top's DEF.

usage: cube_pin_order.py DEF OUT.rst [--run TEXT]
"""

import re
import sys
import textwrap

CUBE_PINS = ["cube_valid", "cube_first"] + [f"cube_data[{i}]" for i in range(64)] + ["cube_ready"]
ORIENTED = {"N": (1, 1, False), "S": (-1, -1, False), "FN": (-1, 1, False), "FS": (1, -1, False),
            "W": (-1, 1, True), "E": (1, -1, True), "FW": (1, 1, True), "FE": (-1, -1, True)}


class DefError(Exception):
    pass


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not design or not section:
        raise DefError(f"{path}: no UNITS, DESIGN or PINS section")
    dbu = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.MULTILINE)
    if not die:
        raise DefError(f"{path}: no DIEAREA")
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    die_edges = [(a[1], min(a[0], b[0]), max(a[0], b[0]))
                 for a, b in zip(points, points[1:] + points[:1]) if a[1] == b[1]]

    pins = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            raise DefError(f"{path}: can't read pin statement '{statement.strip()[:60]}'")
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        if not layer or not place:
            pins[name.group(1)] = None
            continue
        x1, y1, x2, y2 = (int(v) for v in layer.group(2, 3, 4, 5))
        sign_x, sign_y, turned = ORIENTED[place.group(4)]
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        if turned:
            centre_x, centre_y = centre_y, centre_x
        pins[name.group(1)] = {
            "layer": layer.group(1),
            "x": (int(place.group(2)) + sign_x * centre_x) / dbu,
            "y": (int(place.group(3)) + sign_y * centre_y) / dbu,
            "width": abs(x2 - x1) / dbu,
            "length": abs(y2 - y1) / dbu,
            "status": place.group(1),
            "direction": direction.group(1).lower() if direction else "?",
        }
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path}: PINS says {section.group(1)}, read {len(pins)}")
    return design.group(1), pins, die_edges


def main(argv):
    run = None
    if "--run" in argv:
        at = argv.index("--run")
        run = " ".join(argv[at + 1:at + 2])
        argv = argv[:at] + argv[at + 2:]
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    def_path, out_path = argv
    try:
        design, pins, die_edges = read_pins(def_path)
    except (OSError, DefError) as error:
        print(f"pin order: {error}")
        return 1

    missing = [p for p in CUBE_PINS if p not in pins]
    unplaced = [p for p in CUBE_PINS if p in pins and pins[p] is None]
    if design != "presence_engine" or missing or unplaced:
        print(f"pin order: design {design}, {len(missing)} cube pins missing {missing[:3]}, "
              f"{len(unplaced)} unplaced {unplaced[:3]}")
        return 1
    cube = sorted(CUBE_PINS, key=lambda p: pins[p]["x"])
    heights = {round(pins[p]["y"], 3) for p in cube}
    if len(heights) != 1:
        print(f"pin order: cube pins at {len(heights)} heights, not on one edge: {sorted(heights)[:4]}")
        return 1
    height = heights.pop()
    gaps = [pins[b]["x"] - pins[a]["x"] for a, b in zip(cube, cube[1:])]
    layers = sorted({pins[p]["layer"] for p in cube})
    sizes = {(pins[p]["width"], pins[p]["length"]) for p in cube}
    fixed = all(pins[p]["status"] == "FIXED" for p in cube)

    # The die edge just north of the pins, which faces the notch
    edges = [(y, x1, x2) for y, x1, x2 in die_edges if y >= height
             and x1 <= pins[cube[0]]["x"] and pins[cube[-1]]["x"] <= x2]
    if not edges:
        print(f"pin order: no die edge above the cube pins at y = {height:.2f} um")
        return 1
    edge_y = min(edges)[0]
    top = height + max(length for _, length in sizes) / 2
    spacing = (f"{min(gaps):.2f} um apart" if abs(max(gaps) - min(gaps)) < 0.005
               else f"{min(gaps):.2f} to {max(gaps):.2f} um apart")

    source = run or f"``{def_path}``"
    text = (
        f"The {len(cube)} cube port pins sit on T's north edge, part of the die edge that faces the notch "
        f"at y = {edge_y:.2f} um. They are listed from west to east, "
        f"and x is the centre of each pin in um from the die's south-west corner. The pins are "
        f"{' and '.join(layers)}, " + " or ".join(f"{w:.2f} x {l:.2f} um" for w, l in sorted(sizes))
        + f", {spacing}, with their centres at y = {height:.2f} um and their north ends "
        f"{edge_y - top:.2f} um short of the edge. Every one is " + ("fixed." if fixed else "placed but not fixed.")
    )
    lines = [
        f".. Generated by scripts/cube_pin_order.py (make pin-order) from {def_path}. Do not edit.",
        "",
        "Cube port pin order",
        "===================",
        "",
    ] + textwrap.wrap(f"This file is generated by ``scripts/cube_pin_order.py`` with ``make pin-order``, "
                      f"from {source}. Edit the floorplan, not this file, and run the target again.", 79,
                      break_on_hyphens=False) + [
        "",
    ] + textwrap.wrap(text, 79, break_on_hyphens=False) + [""]
    header = ("Order", "Pin", "Direction", "x (um)", "Layer")
    rows = [(str(i), f"``{p}``", pins[p]["direction"], f"{pins[p]['x']:.2f}", pins[p]["layer"])
            for i, p in enumerate(cube, 1)]
    widths = [max(len(r[c]) for r in rows + [header]) for c in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin order: {len(cube)} cube pins, {cube[0]} at x = {pins[cube[0]]['x']:.2f} um to "
          f"{cube[-1]} at x = {pins[cube[-1]]['x']:.2f} um, written to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
