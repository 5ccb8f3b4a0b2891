#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines in a GDS (the kit's recommended rule TM2.bR)."""

import argparse
import os
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def topmetal2_layer():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise RuntimeError(f"no drawn TopMetal2 layer in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--report", help="file for the list of violations")
    parser.add_argument("--show", type=int, default=20, help="violations printed")
    args = parser.parse_args()

    layer, datatype = topmetal2_layer()
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise RuntimeError(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]

    # Wide lines
    # Sizing down by half the width and back up keeps only the parts of a
    # shape that are wider than 5 um, so a line of exactly 5 um drops out.
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise RuntimeError(f"{args.gds} has no layer {layer}/{datatype} (TopMetal2)")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise RuntimeError(f"{top.name} has no TopMetal2 shapes")
    half = round(WIDTH_UM / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)

    # Close runs beside a wide line
    # A separation check between the metal and its own wide part misses
    # pairs once it has a projection bound (KLayout 0.30), so we take every
    # close run on the layer and keep those with an edge on a wide part. The
    # run must be over 50 um, so the bound is one database unit above that.
    close = metal.space_check(
        round(SPACE_UM / layout.dbu),
        metrics=db.Region.Projection,
        min_projection=round(RUN_UM / layout.dbu) + 1,
    )
    wide_edges = wide.edges()
    violations = db.EdgePairs()
    for pair in close.each():
        if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            violations.insert(pair)

    lines = [
        f"{args.gds} ({top.name}): TopMetal2 on {layer}/{datatype}, {metal.count()} shapes, {wide.count()} wider than {WIDTH_UM:g} um",
        f"{violations.count()} places under {SPACE_UM:g} um beside a wide line with a run over {RUN_UM:g} um",
    ]
    for pair in list(violations.each())[: args.show]:
        box = pair.bbox().to_dtype(layout.dbu)
        lines.append(f"  space {pair.distance() * layout.dbu:.3f} um at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
            for pair in violations.each():
                stream.write(f"{pair.to_dtype(layout.dbu)}\n")
    verdict = "PASS" if violations.is_empty() else "FAIL"
    print("\n".join(lines))
    print(f"TM2 SPACING {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print(f"check_tm2_spacing: {error}", file=sys.stderr)
        print("TM2 SPACING FAIL")
        sys.exit(2)
