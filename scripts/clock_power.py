#!/usr/bin/env python3
"""Clock tree cells, depth, wire by layer and workload power of one level."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from repair_report import ReportError, need, read_lefs, read_tsv, rst_table, unescape  # noqa: E402

TREE_CELL = re.compile(r"(clkbuf_|axi_clk_delay\d)")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
ROLES = ("to the partitions", "fanout of one", "distribution", "leaves")


def read_clock_nets(path):
    """Pins and routed length per layer (um) of every net marked USE CLOCK."""
    nets, dbu = {}, None
    section = None
    words = []
    with open(need(path)) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                section = "NETS"
                continue
            if line.startswith("END NETS"):
                break
            if section != "NETS":
                continue
            words += line.split()
            if not words or words[-1] != ";":
                continue
            statement, words = words, []
            if "USE" not in statement or statement[statement.index("USE") + 1] != "CLOCK":
                continue
            cut = statement.index("+")
            head = statement[2:cut]
            pins = [(unescape(head[i + 1]), head[i + 2]) for i in range(0, len(head) - 3, 4)
                    if head[i] == "(" and head[i + 3] == ")"]
            nets[unescape(statement[1])] = (pins, route_lengths(statement[cut:]))
    if dbu is None or not nets:
        raise ReportError(f"{path}: no units or no clock nets")
    return {name: (pins, {layer: length / dbu for layer, length in lengths.items()})
            for name, (pins, lengths) in nets.items()}


def route_lengths(words):
    lengths = Counter()
    layer, last, index = None, None, 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW"):
            layer, last = words[index + 1], None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = words.index(")", index) + 1
            continue
        index += 1
    return lengths


def walk(root, nets, driven, components):
    """Tree cells below a port net, with their depth, up to registers, gates and blocks."""
    cells, depth = {}, {}
    front = [(root, 0)]
    while front:
        net, level = front.pop()
        for instance, _ in nets[net][0]:
            if instance in driven and TREE_CELL.match(instance) and instance not in cells:
                cells[instance] = driven[instance]
                depth[instance] = level + 1
                front.append((driven[instance], level + 1))
    return cells, depth


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", default=["clk", "axi_clk"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, directions = read_lefs(args.lef)
    power = {row["instance"]: 1000 * (float(row["internal_w"]) + float(row["switching_w"]))
             for row in read_tsv(args.power)}
    nets = read_clock_nets(args.def_file)
    components = {}
    for line in open(args.def_file):
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+)", line)
        if match:
            components[unescape(match.group(1))] = match.group(2)

    # Net each tree cell drives
    driven = {}
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            cell = components.get(instance)
            if cell and directions.get(cell, {}).get(pin) == "output":
                driven[instance] = net

    roots = {}
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            if instance == "PIN" and pin in args.ports:
                roots[pin] = net
    missing = [port for port in args.ports if port not in roots]
    if missing:
        raise ReportError(f"no clock net on port {', '.join(missing)}")

    sections = []
    trees, tree_rows, wire_rows = {}, [], []
    claimed = set()
    for port in args.ports:
        cells, depth = walk(roots[port], nets, driven, components)
        trees[port] = (cells, depth)
        claimed |= set(cells)
    gated = {instance: net for instance, net in driven.items() if TREE_CELL.match(instance) and instance not in claimed}
    groups = [(f"{port}, free", trees[port][0]) for port in args.ports] + [("behind clock gates", gated)]

    for name, cells in groups:
        sizes = Counter(components[instance].replace("sg13g2_", "") for instance in cells)
        missing = [instance for instance in cells if instance not in power]
        if missing:
            raise ReportError(f"{len(missing)} tree cells not in the power table, such as {missing[0]}")
        tree_rows.append([name, len(cells), ", ".join(f"{size} {count}" for size, count in sorted(sizes.items())),
                          f"{sum(power[instance] for instance in cells):.3f}"])
        group_nets = {net for net in cells.values()}
        if name.endswith("free"):
            group_nets.add(roots[name.split(",")[0]])
        lengths = Counter()
        for net in group_nets:
            lengths.update(nets[net][1])
        wire_rows.append([name, len(group_nets)] + [f"{lengths[layer] / 1000:.2f}" for layer in LAYERS[1:6]]
                         + [f"{sum(lengths.values()) / 1000:.2f}"])

    # Roles in the free tree of the first port
    port = args.ports[0]
    cells, depth = trees[port]
    role_power, role_count, role_sizes = Counter(), Counter(), {role: Counter() for role in ROLES}
    register_depth = Counter()
    for load, _ in nets[roots[port]][0]:
        if load != "PIN" and load not in cells:
            register_depth[0] += 1
    for instance, net in cells.items():
        loads = [(load, pin) for load, pin in nets[net][0] if load not in ("PIN", instance)]
        sinks = [load for load, _ in loads if load not in cells]
        if any(components.get(load) == "clutter_partition" for load in sinks):
            role = "to the partitions"
        elif sinks:
            role = "leaves"
            for load in sinks:
                register_depth[depth[instance]] += 1
        elif len(loads) == 1:
            role = "fanout of one"
        else:
            role = "distribution"
        role_power[role] += power[instance]
        role_count[role] += 1
        role_sizes[role][components[instance].replace("sg13g2_", "")] += 1
    role_rows = [[role, role_count[role], ", ".join(f"{size} {count}" for size, count in sorted(role_sizes[role].items())),
                  f"{role_power[role]:.3f}"] for role in ROLES]
    levels = sorted(register_depth)
    mean_depth = sum(level * count for level, count in register_depth.items()) / sum(register_depth.values())

    sections.append(("Clock tree cells and power",
                     f"Tree cells reached from each clock port through buffers and inverters, and those "
                     f"behind the clock gates, with their workload power (internal and switching, mW) "
                     f"from {args.power}.",
                     rst_table(["tree", "cells", "cells by size", "mW"], tree_rows)))
    sections.append((f"Free {port} tree by role",
                     f"A cell that drives a partition's clock pin is counted first, then one that drives "
                     f"any other sink (leaves), then one with a single load. Registers, clock gates and "
                     f"SRAMs sit {levels[0]} to {levels[-1]} cells below the port, {mean_depth:.1f} on average.",
                     rst_table(["role", "cells", "cells by size", "mW"], role_rows)))
    sections.append(("Clock wire by layer",
                     f"Routed length (mm) of the clock nets of each tree in {args.def_file}, "
                     "the port's own net included.",
                     rst_table(["tree", "nets", *LAYERS[1:6], "total"], wire_rows)))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    title = "Clock tree power"
    text = [title, "=" * len(title), ""]
    for heading, note, table in sections:
        text += [heading, "-" * len(heading), "", note, "", table, ""]
    (out / "clock_power.rst").write_text("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"clock power: {error}", file=sys.stderr)
        sys.exit(1)
