#!/usr/bin/env python3
"""Merge SRAM and block layouts into a level's GDS, each cell once."""

import argparse
import hashlib
import re
import sys

import klayout.db as db


class Signatures:
    """Content hash of every cell of one layout, children included."""

    def __init__(self, layout):
        self.layout = layout
        self.known = {}

    def __call__(self, index):
        if index in self.known:
            return self.known[index]
        layout, cell = self.layout, self.layout.cell(index)
        digest = hashlib.sha256()
        for layer in sorted(layout.layer_indexes(), key=lambda li: (layout.get_info(li).layer, layout.get_info(li).datatype)):
            shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
            if shapes:
                info = layout.get_info(layer)
                digest.update(f"L{info.layer}/{info.datatype}\n".encode())
                digest.update("\n".join(shapes).encode())
        children = sorted(
            f"{self(inst.cell_index)} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}" for inst in cell.each_inst()
        )
        digest.update("\nI\n".join(children).encode())
        self.known[index] = digest.hexdigest()
        return self.known[index]


def is_placeholder(cell):
    return cell.is_ghost_cell() or (cell.is_empty() and cell.child_instances() == 0)


class Merge:
    def __init__(self, target):
        self.target = target
        self.target_signatures = Signatures(target)
        self.renamed = []
        self.filled = []
        self.pruned = 0
        self.keep = set()

    def unique_name(self, name):
        count = 1
        while self.target.has_cell(f"{name}${count}"):
            count += 1
        return f"{name}${count}"

    def fill(self, source, source_index, target_index, mapping):
        source_cell, target_cell = source.cell(source_index), self.target.cell(target_index)
        for layer in source.layer_indexes():
            info = source.get_info(layer)
            shapes = source_cell.shapes(layer)
            if not shapes.is_empty():
                target_cell.shapes(self.target.layer(info.layer, info.datatype)).insert(shapes)
        for inst in source_cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[inst.cell_index]
            target_cell.insert(array)

    def add(self, source, path):
        signatures = Signatures(source)
        mapping = {}
        before = {cell.cell_index() for cell in self.target.each_cell()}
        for index in source.each_cell_bottom_up():
            cell = source.cell(index)
            if cell.is_ghost_cell():
                raise SystemExit(f"{path}: cell {cell.name} is referenced but has no layout")
            signature = signatures(index)
            if self.target.has_cell(cell.name):
                existing = self.target.cell(cell.name)
                if is_placeholder(existing) and not (cell.is_empty() and cell.child_instances() == 0):
                    mapping[index] = existing.cell_index()
                    self.fill(source, index, existing.cell_index(), mapping)
                    self.target_signatures.known.pop(existing.cell_index(), None)
                    self.filled.append(cell.name)
                    continue
                if self.target_signatures(existing.cell_index()) == signature:
                    mapping[index] = existing.cell_index()
                    continue
                new_name = self.unique_name(cell.name)
                self.renamed.append((cell.name, new_name, path))
            else:
                new_name = cell.name
            new_index = self.target.add_cell(new_name)
            mapping[index] = new_index
            self.fill(source, index, new_index, mapping)
        for index in source.each_top_cell():
            if self.target_signatures(mapping[index]) != signatures(index):
                raise SystemExit(f"{path}: {source.cell(index).name} differs from its source after the merge")
        self.prune(set(mapping.values()) - before)
        return mapping

    def prune(self, added):
        # A cell added here whose parent turned out equal to a cell already
        # merged, under other child names, is placed nowhere.
        while True:
            orphans = [index for index in added if self.target.cell(index).parent_cells() == 0
                       and self.target.cell(index).name not in self.keep]
            if not orphans:
                return
            for index in orphans:
                added.discard(index)
                self.target_signatures.known.pop(index, None)
                self.target.delete_cell(index)
                self.pruned += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("own", help="the level's GDS with its own cells, SRAMs and blocks left empty")
    parser.add_argument("output")
    parser.add_argument("layouts", nargs="+", help="GDS files of the SRAMs and blocks")
    args = parser.parse_args()

    target = db.Layout()
    target.read(args.own)
    tops = [target.cell(index).name for index in target.each_top_cell()]
    if len(tops) != 1:
        raise SystemExit(f"{args.own}: expected one top cell, found {tops}")
    waiting = {cell.name for cell in target.each_cell() if is_placeholder(cell) and cell.parent_cells()}

    merge = Merge(target)
    merge.keep = set(tops)
    for path in args.layouts:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - target.dbu) > 1e-12:
            raise SystemExit(f"{path}: database unit {source.dbu} differs from {target.dbu}")
        merge.add(source, path)

    # Every cell the level places must now have its layout.
    unfilled = sorted(waiting - set(merge.filled))
    if unfilled:
        raise SystemExit(f"no layout given for {unfilled}")
    ghosts = sorted(cell.name for cell in target.each_cell() if cell.is_ghost_cell())
    if ghosts:
        raise SystemExit(f"{len(ghosts)} cells are referenced but have no layout: {ghosts[:10]}")
    extra_tops = sorted(target.cell(index).name for index in target.each_top_cell() if target.cell(index).name != tops[0])
    if extra_tops:
        raise SystemExit(f"cells placed nowhere after the merge: {extra_tops[:10]}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    target.write(args.output, options)
    print(f"{tops[0]}: {len(merge.filled)} cells filled from {len(args.layouts)} layouts, {len(merge.renamed)} renamed, {merge.pruned} placed nowhere left out")
    for old, new, path in merge.renamed:
        print(f"  {old} from {path} differs from the cell of that name already merged, kept as {new}")


if __name__ == "__main__":
    sys.exit(main())
