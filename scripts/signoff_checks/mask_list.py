#!/usr/bin/env python3
# ============================================================================
# mask_list.py  Layers that differ between two GDS layouts
# ============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

SIDES = ("start", "eco")

# Metal is every datatype (drawing, pin, label, net, blockage) of the
# routing layers and cuts of the kit's technology LEF above V0, which is
# all that the router and the supply grid draw. The flow writes no metal
# fill, and filler, tap and decap cells are placed cells. Every other layer
# is base: wells, fins, gate and gate cut, active, implants and threshold
# layers, local interconnect (LIG, LISD), V0, cell boundary, die area and
# placement blockages. V9 is the kit's pad via, which the technology LEF
# does not route, so a change on it is not a routing change and counts as
# base.
METAL = re.compile(r"^(M[1-9]|V[1-8])$")

# KLayout's DEF reader puts the DEF's placement blockages on the first free
# layer, because the technology names PLACEMENT_BLK without a number. The
# flow's GDS carries them on 31/0.
FLOW_LAYERS = {(31, 0): "PLACEMENT_BLK"}


class MaskError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def layer_names(properties, technology):
    """Short name of each layer/datatype: M3, M3.pin, Gate, DIEAREA."""
    names = {}
    for path in (technology, properties):
        if not os.path.isfile(path):
            raise MaskError(f"no layer map {path}")
    for entry in ElementTree.parse(technology).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?) *: *(\d+)/(\d+)'", entry.text or ""):
            names[(int(layer), int(datatype))] = name
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*?)\s*$", entry.findtext("name") or "")
        if source and label:
            stem, purpose = label.groups()
            purpose = purpose.lower().replace(" ", "_")
            name = stem if purpose in ("", "drawing") else f"{stem}.{purpose}"
            names[(int(source.group(1)), int(source.group(2)))] = name
    names.update(FLOW_LAYERS)
    return names


def is_metal(name):
    return bool(METAL.match(name.split(".")[0]))


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise MaskError(f"cannot read {path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def shape_counts(layout, top):
    """Shapes per layer/datatype of the flattened top cell."""
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not placements[index]:
            continue
        for inst in layout.cell(index).each_inst():
            placements[inst.cell_index] += placements[index] * inst.size()
    counts = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for index, times in placements.items():
            counts[(info.layer, info.datatype)] += times * layout.cell(index).shapes(layer).size()
    return counts


def flat_texts(layout, cell, layer, counter):
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        counter[str(shapes.shape().text.transformed(shapes.trans()))] += 1
        shapes.next()
    return counter


# ----------------------------------------------------------------------------
# Differences cell by cell
# ----------------------------------------------------------------------------

class Differences:
    """What LayoutDiff finds between the two hierarchies, sorted by where.

    Shapes and instances that only one top cell holds are kept for the
    windowed XOR. A difference inside a cell below the top reaches every
    placement of that cell, so its layer is compared flat instead.
    """

    def __init__(self, tops):
        self.tops = tops
        self.instances = {side: [] for side in SIDES}
        self.shapes = collections.defaultdict(lambda: {side: kdb.Region() for side in SIDES})
        self.texts = collections.defaultdict(lambda: {side: collections.Counter() for side in SIDES})
        self.flat_layers = set()
        self.all_flat = False
        self.cell = None
        self.layer = None

        diff = kdb.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_instance_in_a_only = lambda inst, prop: self.instance("start", inst)
        diff.on_instance_in_b_only = lambda inst, prop: self.instance("eco", inst)
        for kind in ("polygon", "box", "path"):
            setattr(diff, f"on_{kind}_in_a_only", lambda shape, prop: self.shape("start", shape))
            setattr(diff, f"on_{kind}_in_b_only", lambda shape, prop: self.shape("eco", shape))
        diff.on_text_in_a_only = lambda text, prop: self.text("start", text)
        diff.on_text_in_b_only = lambda text, prop: self.text("eco", text)
        flags = (kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoProperties | kdb.LayoutDiff.NoLayerNames
                 | kdb.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(tops[0], tops[1], flags)

    def begin_cell(self, cell_start, cell_eco):
        self.cell = (cell_start or cell_eco).name

    def begin_layer(self, info, index_start, index_eco):
        self.layer = (info.layer, info.datatype)

    def in_top(self):
        return self.cell == self.tops[0].name

    def instance(self, side, inst):
        # The event's array lives only as long as the call.
        if self.in_top():
            self.instances[side].append(inst.dup())
        else:
            self.all_flat = True

    def shape(self, side, shape):
        if self.in_top():
            self.shapes[self.layer][side].insert(shape)
        else:
            self.flat_layers.add(self.layer)

    def text(self, side, text):
        if self.in_top():
            self.texts[self.layer][side][str(text)] += 1
        else:
            self.flat_layers.add(self.layer)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(start_path, eco_path, names, threads):
    loaded = [read_layout(path) for path in (start_path, eco_path)]
    layouts = [layout for layout, top in loaded]
    tops = [top for layout, top in loaded]
    if layouts[0].dbu != layouts[1].dbu:
        raise MaskError(f"database units differ ({layouts[0].dbu} and {layouts[1].dbu} um)")
    dbu = layouts[0].dbu

    counts = [shape_counts(layout, top) for layout, top in loaded]
    keys = sorted(key for key in set(counts[0]) | set(counts[1]) if counts[0][key] or counts[1][key])
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        raise MaskError(f"unknown layer(s) {' '.join(unknown)}, not in the kit's layer map")

    differences = Differences(tops)

    # Cells holding the instances that only one side has
    only_cells = []
    for layout, side in zip(layouts, SIDES):
        cell = layout.create_cell(f"MASK_LIST_ONLY_{side.upper()}")
        for inst in differences.instances[side]:
            cell.insert(inst)
        only_cells.append(cell)

    store = kdb.DeepShapeStore()
    store.threads = threads

    rows = []
    for key in keys:
        indexes = [layout.layer(*key) for layout in layouts]
        flat = differences.all_flat or key in differences.flat_layers
        if flat:
            # Whole layer, hierarchical and threaded
            regions = [kdb.Region(top.begin_shapes_rec(index), store) for top, index in zip(tops, indexes)]
            xor = regions[0] ^ regions[1]
            texts = [flat_texts(layout, top, index, collections.Counter())
                     for layout, top, index in zip(layouts, tops, indexes)]
        else:
            # Outside the shapes and instances that one side alone holds,
            # both layers are the same, so the XOR is taken in a window of
            # their extents.
            window = kdb.Region()
            texts = []
            for layout, side, cell, index in zip(layouts, SIDES, only_cells, indexes):
                window += differences.shapes[key][side]
                window += kdb.Region(cell.begin_shapes_rec(index))
                own = collections.Counter(differences.texts[key][side])
                texts.append(flat_texts(layout, cell, index, own))
            xor = kdb.Region()
            if not window.is_empty():
                window = window.extents().merged()
                near = [kdb.Region(kdb.RecursiveShapeIterator(layout, top, index, window, False))
                        for layout, top, index in zip(layouts, tops, indexes)]
                xor = (near[0] ^ near[1]) & window
        text_differs = texts[0] != texts[1]
        rows.append({
            "key": key,
            "name": names[key],
            "metal": is_metal(names[key]),
            "counts": (counts[0][key], counts[1][key]),
            "differs": not xor.is_empty() or text_differs,
            "area": xor.area() * dbu * dbu,
            "texts": text_differs,
            "flat": flat,
        })
    return rows, [top.name for top in tops], differences


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(rows, top_names, differences, args, seconds):
    print(f"Start: {args.start} (top cell {top_names[0]})")
    print(f"ECO:   {args.eco} (top cell {top_names[1]})")
    print(f"Top-cell instances only in start {len(differences.instances['start'])}, "
          f"only in ECO {len(differences.instances['eco'])}")
    print()
    print(f"{'Layer':<9} {'Name':<15} {'Class':<6} {'Start shapes':>13} {'ECO shapes':>13}  "
          f"{'Differs':<8} {'XOR area um2':>13}")
    for row in rows:
        layer = f"{row['key'][0]}/{row['key'][1]}"
        state = "yes" if row["differs"] else "no"
        if row["texts"]:
            state += ", text"
        print(f"{layer:<9} {row['name']:<15} {'metal' if row['metal'] else 'base':<6} "
              f"{row['counts'][0]:>13,} {row['counts'][1]:>13,}  {state:<8} {row['area']:>13.4f}")
    print()
    whole = sum(row["flat"] for row in rows)
    print(f"Compared {len(rows)} layers in {seconds:.1f} s, {whole} of them as whole layers on "
          f"{args.threads} threads")

    changed = [row["name"] for row in rows if row["differs"]]
    base = [row["name"] for row in rows if row["differs"] and not row["metal"]]
    if base:
        print(f"Layers that differ: {' '.join(changed)}")
        print(f"Mask list: FAIL, base layer(s) differ: {' '.join(base)}")
        return 1
    listed = f": {' '.join(changed)}" if changed else ""
    print(f"Mask list: PASS, {len(changed)} layers differ{listed}")
    return 0


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

def edit(args):
    """Copy of a GDS with one square added, or one instance removed."""
    layout, top = read_layout(args.input)
    if args.add:
        layer, datatype = (int(value) for value in args.add.split("/"))
        center = top.bbox().center()
        side = int(round(0.5 / layout.dbu))
        top.shapes(layout.layer(layer, datatype)).insert(
            kdb.Box(center.x, center.y, center.x + side, center.y + side))
        print(f"Added a 0.5 um square on {layer}/{datatype} at {center.x * layout.dbu:.3f}, "
              f"{center.y * layout.dbu:.3f} um")
    if args.remove:
        cell = layout.cell(args.remove)
        if cell is None:
            raise MaskError(f"no cell {args.remove} in {args.input}")
        placed = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
        if not placed:
            raise MaskError(f"no instance of {args.remove} in the top cell")
        inst = min(placed, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
        print(f"Removed {args.remove} at {inst.trans.disp.x * layout.dbu:.3f}, "
              f"{inst.trans.disp.y * layout.dbu:.3f} um")
        inst.delete()
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.output, options)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--start", required=True)
    check.add_argument("--eco", required=True)
    check.add_argument("--layer-properties", required=True)
    check.add_argument("--technology", required=True)
    check.add_argument("--threads", type=int, default=4)

    bad = commands.add_parser("edit")
    bad.add_argument("input")
    bad.add_argument("output")
    bad.add_argument("--add", metavar="LAYER/DATATYPE")
    bad.add_argument("--remove", metavar="CELL")

    args = parser.parse_args()
    if args.command == "edit":
        try:
            edit(args)
        except MaskError as error:
            print(f"Mask list edit: {error}")
            return 1
        return 0

    began = time.time()
    try:
        names = layer_names(args.layer_properties, args.technology)
        rows, top_names, differences = compare(args.start, args.eco, names, args.threads)
    except (MaskError, RuntimeError, ElementTree.ParseError) as error:
        print(f"Mask list: FAIL, {error}")
        return 1
    return report(rows, top_names, differences, args, time.time() - began)


if __name__ == "__main__":
    sys.exit(main())
