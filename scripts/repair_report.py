#!/usr/bin/env python3
"""Repair buffers by kind and stage, hold at the ends they serve, SRAM clock
arrival and the workload power split of one level."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

STAGES = ("2_place", "3_cts", "4_route", "4_eco", "5_final")
# Builds from before the ECO stage have no 4_eco.
OPTIONAL_STAGES = ("4_eco",)

# Instance name prefixes of the steps that make cells
KINDS = (
    ("rebuffer", r"rebuffer\d", "placement and setup repair"),
    ("hold", r"hold\d", "hold repair"),
    ("fanout", r"fanout\d", "design rules, fanout"),
    ("load", r"load(_slew)?\d", "design rules, slew"),
    ("max_cap", r"max_cap\d", "design rules, capacitance"),
    ("wire", r"wire\d", "design rules, wire length"),
    ("split", r"split\d", "design rules, split loads"),
    ("input", r"input\d", "input port buffers"),
    ("output", r"output\d", "output port buffers"),
    ("clkbuf", r"clkbuf_", "clock tree"),
    ("axi_clk_delay", r"axi_clk_delay\d", "clock delay cells"),
    ("remap", r"remap\d", "logic rebuilt by setup repair"),
    ("spare", r"spare_\d+_", "spare cells and their tie cells"),
)
REPAIR_KINDS = [kind for kind, _, _ in KINDS if kind not in ("clkbuf", "axi_clk_delay", "remap", "spare")]

HOLD_GROUPS = (
    ("sram", "into SRAM inputs"),
    ("scan", "scan paths (SCD, SCE, lockup, scan ports)"),
    ("port", "from input or to output ports"),
    ("flop", "flip-flop to flip-flop (D pin)"),
    ("other", "other endpoints"),
)

SCAN_PORTS = re.compile(r"^(scan_in|scan_en|scan_out|test_mode)")


class ReportError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing input {path}")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def kind_of(name):
    for kind, pattern, _ in KINDS:
        if re.match(pattern, name):
            return kind
    return None


# Views

def read_lefs(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in need(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_registers(path):
    registers = set()
    cell = None
    for line in need(path).read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
        elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
            registers.add(cell)
    if not registers:
        raise ReportError(f"{path}: no register cells")
    return registers


def read_def(path, with_nets=False):
    components, nets = {}, {}
    section = None
    pending = []
    with open(need(path)) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                if section == "NETS" and not with_nets:
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    pending = words
                elif pending:
                    pending += words
                if pending and any(word in ("+", ";") for word in pending):
                    cut = min(pending.index(word) for word in ("+", ";") if word in pending)
                    tokens = pending[2:cut]
                    pins = [(unescape(tokens[i + 1]), tokens[i + 2]) for i in range(0, len(tokens) - 3, 4)
                            if tokens[i] == "(" and tokens[i + 3] == ")"]
                    nets[unescape(pending[1])] = pins
                    pending = []
    if not components:
        raise ReportError(f"{path}: no COMPONENTS")
    if with_nets and not nets:
        raise ReportError(f"{path}: no NETS")
    return components, nets


def read_tsv(path):
    with open(need(path)) as channel:
        rows = list(csv.DictReader(channel, delimiter="\t"))
    if not rows:
        raise ReportError(f"{path}: no rows")
    return rows


# Repair cells by stage

def stage_counts(build, level, sizes):
    counts = {}
    for stage in STAGES:
        if stage in OPTIONAL_STAGES and not (Path(build) / level / f"{stage}.def").exists():
            continue
        components, _ = read_def(Path(build) / level / f"{stage}.def")
        tally = {kind: [0, 0.0] for kind, _, _ in KINDS}
        total = 0.0
        for name, cell in components.items():
            area = sizes.get(cell)
            if area is None:
                raise ReportError(f"{stage}.def: no LEF size for {cell}")
            if cell.startswith("sg13g2_") and not cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                total += area
            kind = kind_of(name)
            if kind:
                tally[kind][0] += 1
                tally[kind][1] += area
        counts[stage] = (tally, total)
    return counts


# Registers behind clock gates

def gated_registers(components, nets, directions, registers):
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def outputs(instance):
        cell = components[instance]
        return [(instance, pin) for pin, way in directions.get(cell, {}).items() if way == "output"]

    gated, others = set(), {}
    gates = [name for name, cell in components.items() if cell.startswith("sg13g2_slgcp")]
    front = [pin for gate in gates for pin in outputs(gate)]
    seen = set()
    while front:
        pin = front.pop()
        if pin in seen or pin not in net_of:
            continue
        seen.add(pin)
        for load in nets[net_of[pin]]:
            instance, name = load
            if instance == "PIN" or load == pin:
                continue
            cell = components.get(instance)
            if cell is None or directions.get(cell, {}).get(name) != "input":
                continue
            if cell in registers:
                gated.add(instance)
            elif re.match(r"sg13g2_(buf|inv|dlygate|slgcp)", cell):
                front += outputs(instance)
            else:
                others[f"{cell}/{name}"] = others.get(f"{cell}/{name}", 0) + 1
    return gates, gated, others


def register_group(name):
    stem = re.sub(r"\$_.*$", "", name)
    stem = re.sub(r"(\[\d+\])+$", "", stem)
    return "(unnamed)" if re.fullmatch(r"_\d+_", stem) else stem


# Power split

def power_split(rows, components, registers, gated):
    split = {}
    free_groups = {}
    unmatched = 0

    def add(row, watts, name=None):
        entry = split.setdefault(row, [0, 0.0])
        entry[0] += 1
        entry[1] += watts

    for row in rows:
        name, cell = row["instance"], row["cell"]
        watts = float(row["total_w"])
        if name not in components:
            unmatched += 1
        kind = kind_of(name)
        if kind == "spare":
            add("spare cells", watts)
        elif cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            add("fill, decap and antenna cells", watts)
        elif cell.startswith("sg13g2_tie"):
            add("tie cells", watts)
        elif cell.startswith("RM_IHPSG13"):
            add("SRAMs", watts)
        elif cell.startswith("sg13g2_slgcp"):
            add("clock gates", watts)
        elif cell in registers:
            if name in gated:
                add("registers behind a clock gate", watts)
            else:
                add("registers on the free clock", watts)
                group = free_groups.setdefault(register_group(name), [0, 0.0])
                group[0] += 1
                group[1] += watts
        elif cell.startswith("sg13g2_"):
            if kind in ("clkbuf", "axi_clk_delay"):
                add("clock tree" if kind == "clkbuf" else "clock delay cells", watts)
            elif kind == "remap":
                add("combinational, rebuilt by setup repair (remap)", watts)
            elif kind:
                add(f"repair buffers, {kind}", watts)
            else:
                add("combinational, from synthesis", watts)
        else:
            add(f"hardened blocks ({cell}, timing model only)", watts)
    if unmatched:
        raise ReportError(f"{unmatched} instances of the power table are not in 5_final.def")
    return split, free_groups


# Hold chains and endpoints

def endpoint_class(row):
    cell, pin, name = row["cell"], row["pin"], row["endpoint"]
    if cell.startswith("RM_IHPSG13"):
        return "sram"
    if cell == "port":
        return "scan" if SCAN_PORTS.match(name) else "port"
    if pin in ("SCD", "SCE") or cell.startswith("sg13g2_dl"):
        return "scan"
    if pin == "D":
        return "flop"
    return "other"


def hold_groups(chains, endpoints):
    table = {}
    for chain in chains:
        served = [name for name in chain["endpoints"].split(",") if name]
        classes = {name: endpoint_class(endpoints[name]) for name in served}
        kinds = set(classes.values())
        driven_by_port = chain["driver_cell"] == "port"
        if "sram" in kinds:
            group = "sram"
        elif "scan" in kinds or (driven_by_port and SCAN_PORTS.match(chain["driver"])):
            group = "scan"
        elif "port" in kinds or driven_by_port:
            group = "port"
        elif "flop" in kinds:
            group = "flop"
        else:
            group = "other"
        mine = [name for name in served if classes[name] == group] or served
        entry = table.setdefault(group, {"chains": 0, "buffers": 0, "endpoints": set(), "pins": {}})
        entry["chains"] += 1
        entry["buffers"] += len(chain["buffers"].split(","))
        entry["endpoints"].update(mine)
    for entry in table.values():
        for name in entry["endpoints"]:
            key = endpoints[name]["pin"]
            entry["pins"][key] = entry["pins"].get(key, 0) + 1
    return table


def slack_values(names, rows):
    values = {}
    for name in names:
        row = rows.get(name)
        if row is None or row["cell"] == "absent":
            continue
        if row["hold_slack"] != "none":
            values[name] = float(row["hold_slack"])
    return values


# Tables

def rst_table(header, rows):
    cells = [list(map(str, header))] + [list(map(str, row)) for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def stats(values):
    if not values:
        return ("-", "-", "-")
    return (f"{min(values):+.3f}", f"{statistics.mean(values):+.3f}", f"{max(values):+.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow-build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    level = args.level
    sessions = Path(args.sessions)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sections = []

    # Views of the level, blocks included
    lefs = list(args.lef)
    for block in Path(args.flow_build).glob("*/*.lef"):
        if block.parent.name != level:
            lefs.append(str(block))
    sizes, directions = read_lefs(lefs)
    registers = read_registers(args.liberty)

    # Repair cells by stage
    counts = stage_counts(args.flow_build, level, sizes)
    stages = [stage for stage in STAGES if stage in counts]
    final_tally, final_area = counts["5_final"]
    rows = []
    for kind, _, meaning in KINDS:
        area = final_tally[kind][1]
        rows.append([kind, meaning] + [f"{counts[stage][0][kind][0]:,}" for stage in stages]
                    + [f"{area:,.0f}", f"{100 * area / final_area:.1f}%"])
    repair_count = [sum(counts[stage][0][kind][0] for kind in REPAIR_KINDS) for stage in stages]
    repair_area = sum(final_tally[kind][1] for kind in REPAIR_KINDS)
    rows.append(["all repair buffers", "without clock tree, remap and spares"] + [f"{count:,}" for count in repair_count]
                + [f"{repair_area:,.0f}", f"{100 * repair_area / final_area:.1f}%"])
    sections.append(("Repair cells by stage",
                     f"Cell counts in each stage's DEF of {args.flow_build}/{level}. Area is taken "
                     f"at 5_final, against {final_area:,.0f} um2 of standard cells without fill, decap and antenna cells.",
                     rst_table(["kind", "made by", *stages, "area um2", "share"], rows)))

    # Hold chains at sign-off and in the flow's estimate
    chains = read_tsv(sessions / "signoff_fast_func.hold_chains.tsv")
    signoff = {mode: {row["endpoint"]: row for row in read_tsv(sessions / f"signoff_fast_{mode}.hold_endpoints.tsv")}
               for mode in ("func", "shift")}
    estimate = {mode: {row["endpoint"]: row for row in read_tsv(sessions / f"estimate_fast_{mode}.hold_endpoints.tsv")}
                for mode in ("func", "shift")}
    groups = hold_groups(chains, signoff["func"])
    rows, correlation = [], []
    for group, meaning in HOLD_GROUPS:
        if group not in groups:
            continue
        entry = groups[group]
        names = sorted(entry["endpoints"])
        pins = ", ".join(f"{pin} {count}" for pin, count in sorted(entry["pins"].items(), key=lambda item: -item[1])[:4])
        line = [meaning, entry["chains"], entry["buffers"], len(names), pins]
        for mode in ("func", "shift"):
            values = slack_values(names, signoff[mode])
            low, mean, _ = stats(list(values.values()))
            line += [low, mean]
        rows.append(line)
        for mode in ("func", "shift"):
            sign = slack_values(names, signoff[mode])
            guess = slack_values(names, estimate[mode])
            both = [name for name in names if name in sign and name in guess]
            if not both:
                correlation.append([meaning, mode, 0, "-", "-", "-", "-"])
                continue
            differences = [guess[name] - sign[name] for name in both]
            worst = max(differences, key=abs)
            correlation.append([meaning, mode, len(both),
                                f"{statistics.mean(guess[name] for name in both):+.3f}",
                                f"{statistics.mean(sign[name] for name in both):+.3f}",
                                f"{statistics.mean(differences):+.3f}", f"{worst:+.3f}"])
    total_buffers = sum(entry["buffers"] for entry in groups.values())
    hold_cells = final_tally["hold"][0]
    if total_buffers != hold_cells:
        raise ReportError(f"hold chains hold {total_buffers} buffers, 5_final.def {hold_cells}")
    sections.append(("Hold buffers by the endpoints they serve",
                     "Each chain of hold buffers is followed to the timing endpoints it reaches. A chain "
                     "counts in the first group that one of its endpoints falls in, in the order of the "
                     "table, or by its driver when that is a port. Hold slack (ns) is sign-off's, at the "
                     "fast corner with the sign-off parasitics, over the endpoints of the group.",
                     rst_table(["group", "chains", "buffers", "endpoints", "endpoint pins", "func worst",
                                "func mean", "shift worst", "shift mean"], rows)))
    sections.append(("Flow estimate against sign-off",
                     "The flow's estimate is the clock tree database (3_cts) with wires estimated from "
                     "placement and the flow's Liberty, at the fast corner. Difference is estimate "
                     "minus sign-off per endpoint; worst is the largest either way.",
                     rst_table(["group", "mode", "endpoints", "estimate mean", "sign-off mean",
                                "mean difference", "worst difference"], correlation)))

    # SRAM clock arrival and slack
    sram_rows = {corner: read_tsv(sessions / f"signoff_{corner}_func.sram.tsv") for corner in ("slow", "fast")}
    srams = sorted({row["sram"] for row in sram_rows["slow"]})
    if not srams:
        raise ReportError("no SRAM rows")
    lookup = {corner: {(row["sram"], row["row"]): row for row in rows_} for corner, rows_ in sram_rows.items()}
    clock_rows, slack_rows = [], []
    for sram in srams:
        for corner in ("slow", "fast"):
            try:
                clock = float(lookup[corner][(sram, "clock A_CLK")]["mean"])
                launch = lookup[corner][(sram, "clock launching registers")]
                capture = lookup[corner][(sram, "clock capturing registers")]
            except KeyError as missing:
                raise ReportError(f"{sram}: no {missing} row at {corner}")
            clock_rows.append([sram, corner, f"{clock:.3f}",
                               f"{float(launch['mean']):.3f} ({float(launch['min']):.3f} to {float(launch['max']):.3f}), {launch['count']}",
                               f"{float(capture['mean']):.3f} ({float(capture['min']):.3f} to {float(capture['max']):.3f}), {capture['count']}",
                               f"{clock - float(launch['mean']):+.3f}", f"{clock - float(capture['mean']):+.3f}"])
        for (name, row), values in lookup["slow"].items():
            if name != sram or not row.startswith("setup "):
                continue
            group = row.split()[1]
            hold = lookup["fast"].get((sram, f"hold {group}"))
            if hold is None:
                raise ReportError(f"{sram}: no hold {group} row at fast")
            path = "read" if group == "A_DOUT" else "write/address"
            slack_rows.append([sram, group, path, values["count"], values["min"], values["mean"],
                               hold["min"], hold["mean"]])
    sections.append(("SRAM clock arrival",
                     "Late rising clock arrival (ns) at each SRAM's A_CLK, and mean (range) and count of "
                     "the registers that launch into its inputs and capture its read data, with sign-off's "
                     "parasitics in func mode. The last columns are A_CLK minus the mean of each.",
                     rst_table(["SRAM", "corner", "A_CLK", "launching registers", "capturing registers",
                                "to launch", "to capture"], clock_rows)))
    sections.append(("SRAM path slack",
                     "Worst and mean slack (ns) by pin group: setup at the slow corner (A_DOUT is the read "
                     "path into the read-data registers, the others the write and address paths) and hold "
                     "at the fast corner, func mode. A group without paths (tied pins) shows none.",
                     rst_table(["SRAM", "pins", "path", "timed pins", "setup worst", "setup mean",
                                "hold worst", "hold mean"], slack_rows)))

    # Power split
    power = read_tsv(Path(args.signoff) / "power" / "instances.tsv")
    for column in ("instance", "cell", "total_w"):
        if column not in power[0]:
            raise ReportError(f"power table has no column {column}")
    components, nets = read_def(Path(args.flow_build) / level / "5_final.def", with_nets=True)
    gates, gated, others = gated_registers(components, nets, directions, registers)
    split, free_groups = power_split(power, components, registers, gated)
    total = sum(watts for _, watts in split.values())
    rows = [[row, f"{count:,}", f"{1000 * watts:.2f}", f"{100 * watts / total:.1f}%"]
            for row, (count, watts) in sorted(split.items(), key=lambda item: -item[1][1])]
    rows.append(["total", f"{sum(count for count, _ in split.values()):,}", f"{1000 * total:.2f}", "100.0%"])
    all_registers = split.get("registers behind a clock gate", [0, 0])[0] + split.get("registers on the free clock", [0, 0])[0]
    share = 100 * split.get("registers behind a clock gate", [0, 0])[0] / all_registers if all_registers else 0.0
    other_text = ", ".join(f"{pin} {count}" for pin, count in sorted(others.items())) or "none"
    sections.append(("Workload power at the typical corner",
                     f"Per-instance power of sign-off's workload run ({args.signoff}/power/instances.tsv), "
                     f"in mW. {len(gates)} clock gates; {share:.1f}% of the {all_registers:,} registers "
                     f"sit behind one, found by walking each gate's output through buffers, inverters and "
                     f"further gates in 5_final.def. Other clock sinks behind the gates: {other_text}.",
                     rst_table(["part", "cells", "mW", "share"], rows)))
    rows = [[group, count, f"{1000 * watts:.3f}"]
            for group, (count, watts) in sorted(free_groups.items(), key=lambda item: -item[1][1])[:20]]
    sections.append(("Registers on the free clock",
                     f"The 20 largest of {len(free_groups)} register names (bit indices stripped) "
                     "that no clock gate reaches, by workload power in mW.",
                     rst_table(["register", "bits", "mW"], rows)))

    title = f"Repair buffers and power of {level}"
    text = [title, "=" * len(title), "", f"Flow build {args.flow_build}, sign-off run {args.signoff}.", ""]
    for heading, note, table in sections:
        text += [heading, "-" * len(heading), "", note, "", table, ""]
    (out / "report.rst").write_text("\n".join(text))
    (out / "report.txt").write_text("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"repair report: {error}", file=sys.stderr)
        sys.exit(1)
