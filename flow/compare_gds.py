#!/usr/bin/env python3
# ====================================================================
# compare_gds.py
# Layer-by-layer compare of two GDS files
# ====================================================================
#
# python3 flow/compare_gds.py OLD.gds NEW.gds [--rst FILE]
#
# Exit status 0 when every front-end layer and every cell placement is
# the same in both files, 1 when one differs, 2 when the files could not
# be compared.

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Wiring layers, whose change a metal-only ECO may make
BACK_END = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
            "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

# Text, pin and boundary shapes annotate and are cut into no mask
ANNOTATION_PURPOSES = {"pin", "text", "label", "boundary"}
ANNOTATION_LAYERS = {"TEXT", "prBoundary"}

# Layers whose drawing and filler shapes make a mask. Marker layers
# (DigiBnd, SRAM, Recog and the like) make none, but a change to one
# below Metal1 still fails the compare, as does a layer that the kit's
# layer table does not name.
MASK_LAYERS = BACK_END | {"Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "nBuLay", "ThickGateOx", "SalBlock"}
MASK_PURPOSES = {"drawing", "filler"}

# Flattened areas of moved cells are summed for this many placements at
# most; beyond it the placements still fail, without their areas
MOVED_AREA_LIMIT = 2000


def fail(message):
    print("compare_gds: " + message, file=sys.stderr)
    print("GDS COMPARE FAIL: could not compare")
    sys.exit(2)


# ====================================================================
# Layer names
# ====================================================================

def kit_layers():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail("%s: %s" % (path, error))
    names = {}
    for entry in tree.getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip().split("@")[0]
        if "." in name and "/" in source:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    if not names:
        fail("%s names no layer" % path)
    return names


def layer_class(name):
    if name is None:
        return "front end"
    layer, _, purpose = name.partition(".")
    if layer in ANNOTATION_LAYERS or purpose in ANNOTATION_PURPOSES:
        return "annotation"
    if layer in BACK_END:
        return "wiring"
    return "front end"


def is_mask(name):
    if name is None:
        return False
    layer, _, purpose = name.partition(".")
    return layer in MASK_LAYERS and purpose in MASK_PURPOSES


# ====================================================================
# Layouts
# ====================================================================

class Side:

    def __init__(self, path):
        if not os.path.isfile(path):
            fail("no file %s" % path)
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail("%s: %s" % (path, error))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail("%s has %d top cells" % (path, len(tops)))
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}

    def index(self, key):
        return self.layers.get(key)

    # A cell is placed, and not wiring, when it or a cell below it has
    # a front-end shape
    def placed_cells(self, frontend_keys):
        indexes = [self.index(key) for key in frontend_keys if self.index(key) is not None]
        placed = set()
        for child in self.top.each_child_cell():
            cell = self.layout.cell(child)
            if any(not cell.bbox(index).empty() for index in indexes):
                placed.add(child)
        return placed

    # Placements of placed cells in the top, as exact descriptions
    def placements(self, placed):
        result = collections.Counter()
        for instance in self.top.each_inst():
            if instance.cell_index in placed:
                result[describe(self.layout, instance.cell_inst)] += 1
        return result

    # Placements of wiring cells (vias) in the top, by description
    def wiring_placements(self, placed):
        result = {}
        for instance in self.top.each_inst():
            if instance.cell_index not in placed:
                result.setdefault(describe(self.layout, instance.cell_inst), []).append(instance.cell_inst)
        return result

    # The top's own shapes on a layer, each with its bounding box
    def own_shapes(self, key):
        index = self.index(key)
        shapes = collections.defaultdict(list)
        if index is not None:
            for shape in self.top.shapes(index).each():
                shapes[str(shape)].append(shape.bbox())
        return shapes

    # The top's wiring on a layer within a window, vias flattened
    def wiring(self, key, placed, window):
        index = self.index(key)
        if index is None:
            return db.Region()
        shapes = db.RecursiveShapeIterator(self.layout, self.top, index, window, True)
        shapes.unselect_cells(list(placed))
        return db.Region(shapes) & window

def describe(layout, array):
    name = layout.cell(array.cell_index).name
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        return "%s %s array %s %d %s %d" % (name, trans, array.a, array.na, array.b, array.nb)
    return "%s %s" % (name, trans)


def cell_contents(side, cell, keys):
    shapes = {}
    for key in keys:
        index = side.index(key)
        if index is not None and not cell.shapes(index).is_empty():
            shapes[key] = sorted(str(shape) for shape in cell.shapes(index).each())
    instances = sorted(describe(side.layout, instance.cell_inst) for instance in cell.each_inst())
    return shapes, instances


def own_region(side, cell, key):
    index = side.index(key)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def placement_count(side, cell):
    instances = side.top.begin_instances_rec()
    instances.targets = [cell.cell_index()]
    return sum(1 for _ in instances)


# ====================================================================
# Compare
# ====================================================================

def compare(old, new, names):
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        fail("database units differ: %g and %g um" % (old.layout.dbu, new.layout.dbu))
    if old.top.name != new.top.name:
        fail("top cells differ: %s and %s" % (old.top.name, new.top.name))
    dbu2 = old.layout.dbu ** 2
    keys = sorted(set(old.layers) | set(new.layers))
    frontend = [key for key in keys if layer_class(names.get(key)) == "front end"]
    added = collections.defaultdict(float)
    removed = collections.defaultdict(float)
    texts = collections.Counter()
    notes = []

    # Placements of cells with front-end shapes, exactly
    old_placed = old.placed_cells(frontend)
    new_placed = new.placed_cells(frontend)
    old_placements = old.placements(old_placed)
    new_placements = new.placements(new_placed)
    only_old = old_placements - new_placements
    only_new = new_placements - old_placements
    moved = sum(only_old.values()) + sum(only_new.values())
    for text in list(only_old)[:3]:
        notes.append("placement only in the old file: " + text)
    for text in list(only_new)[:3]:
        notes.append("placement only in the new file: " + text)

    # Flattened shapes of the placements that differ
    if 0 < moved <= MOVED_AREA_LIMIT:
        for side, placed, differ, target in ((old, old_placed, only_old, removed), (new, new_placed, only_new, added)):
            arrays = [instance.cell_inst for instance in side.top.each_inst()
                      if instance.cell_index in placed and describe(side.layout, instance.cell_inst) in differ]
            for key in keys:
                index = side.index(key)
                if index is None:
                    continue
                region = db.Region()
                for array in arrays:
                    shapes = db.Region(side.layout.cell(array.cell_index).begin_shapes_rec(index))
                    for trans in array.each_cplx_trans():
                        region += shapes.transformed(trans)
                target[key] += region.area() * dbu2
    elif moved:
        notes.append("areas of the %d differing placements not summed (more than %d)" % (moved, MOVED_AREA_LIMIT))

    # Contents of every cell below the top
    cell_names = sorted((set(old.cells) | set(new.cells)) - {old.top.name})
    differing = []
    for name in cell_names:
        if name not in old.cells or name not in new.cells:
            differing.append(name)
            notes.append("cell %s only in the %s file" % (name, "new" if name in new.cells else "old"))
            continue
        old_cell = old.cells[name]
        new_cell = new.cells[name]
        old_shapes, old_instances = cell_contents(old, old_cell, keys)
        new_shapes, new_instances = cell_contents(new, new_cell, keys)
        if old_shapes == new_shapes and old_instances == new_instances:
            continue
        differing.append(name)
        if old_instances != new_instances:
            notes.append("cell %s places other cells" % name)
        count = placement_count(new, new_cell)
        for key in keys:
            if old_shapes.get(key) == new_shapes.get(key):
                continue
            old_region = own_region(old, old_cell, key)
            new_region = own_region(new, new_cell, key)
            added[key] += (new_region - old_region).area() * dbu2 * count
            removed[key] += (old_region - new_region).area() * dbu2 * count
            old_texts = set(shape for shape in old_shapes.get(key, []) if shape.startswith("text"))
            new_texts = set(shape for shape in new_shapes.get(key, []) if shape.startswith("text"))
            texts[key] += len(old_texts ^ new_texts) * count
        notes.append("cell %s differs, placed %d times" % (name, count))

    # Wiring of the top, compared shape by shape, and its area changes
    # from the XOR of the window around the shapes and vias that differ
    old_vias = old.wiring_placements(old_placed)
    new_vias = new.wiring_placements(new_placed)
    vias_only_old = [item for text in set(old_vias) - set(new_vias) for item in old_vias[text]]
    vias_only_new = [item for text in set(new_vias) - set(old_vias) for item in new_vias[text]]
    for text in set(old_vias) & set(new_vias):
        surplus = len(new_vias[text]) - len(old_vias[text])
        (vias_only_new if surplus > 0 else vias_only_old).extend((new_vias if surplus > 0 else old_vias)[text][:abs(surplus)])
    for key in keys:
        old_shapes = old.own_shapes(key)
        new_shapes = new.own_shapes(key)
        window = db.Region()
        for mine, theirs in ((old_shapes, new_shapes), (new_shapes, old_shapes)):
            for text, boxes in mine.items():
                surplus = len(boxes) - len(theirs.get(text, []))
                if surplus <= 0:
                    continue
                if text.startswith("text"):
                    texts[key] += surplus
                else:
                    for box in boxes[:surplus]:
                        window.insert(box)
        for side, items in ((old, vias_only_old), (new, vias_only_new)):
            index = side.index(key)
            if index is None:
                continue
            for array in items:
                box = array.bbox_per_layer(side.layout, index)
                if not box.empty():
                    window.insert(box)
        if window.is_empty():
            continue
        window.merge()
        old_region = old.wiring(key, old_placed, window)
        new_region = new.wiring(key, new_placed, window)
        added[key] += (new_region - old_region).area() * dbu2
        removed[key] += (old_region - new_region).area() * dbu2
    notes.append("%d via placements only in the old file, %d only in the new" % (len(vias_only_old), len(vias_only_new)))

    changed = [key for key in keys if added[key] > 0 or removed[key] > 0 or texts[key] > 0]
    return {
        "keys": keys,
        "changed": changed,
        "added": added,
        "removed": removed,
        "texts": texts,
        "placements": (sum(old_placements.values()), sum(new_placements.values()), sum(only_old.values()),
                       sum(only_new.values())),
        "cells": (len(cell_names), len(differing)),
        "notes": notes,
    }


# ====================================================================
# Report
# ====================================================================

def rows_of(result, names):
    rows = []
    for key in result["changed"]:
        name = names.get(key)
        rows.append([name or "(not in the kit's table)", "%d/%d" % key, layer_class(name),
                     "yes" if is_mask(name) else "no", "%.3f" % result["added"][key],
                     "%.3f" % result["removed"][key], str(result["texts"][key])])
    return rows


HEADER = ["Layer", "GDS", "Class", "Mask", "Added um2", "Removed um2", "Texts"]


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def verdict(result, names):
    frontend = [names.get(key) or "%d/%d" % key for key in result["changed"]
                if layer_class(names.get(key)) == "front end"]
    _, _, only_old, only_new = result["placements"]
    reasons = []
    if frontend:
        reasons.append("front-end layers %s differ" % ", ".join(frontend))
    if only_old or only_new:
        reasons.append("placements differ (%d only in the old file, %d only in the new)" % (only_old, only_new))
    return reasons


def write_rst(path, result, names, old_label, new_label, reasons):
    old_count, new_count, only_old, only_new = result["placements"]
    masks = [names[key] for key in result["changed"] if is_mask(names.get(key))]
    lines = [
        ".. Generated by flow/compare_gds.py from the GDS files of %s and %s. Do not edit: make bad-check-gds "
        "writes it again." % (old_label, new_label),
        "",
    ]
    if result["changed"]:
        lines += [
            "The GDS file of %s differs from that of %s on the layers below. Areas are the shapes added and "
            "removed in um2, and texts the labels that changed." % (new_label, old_label),
            "",
        ]
        lines += simple_table(HEADER, rows_of(result, names))
        lines += [""]
    else:
        lines += ["The GDS file of %s is the same as that of %s on every layer." % (new_label, old_label), ""]
    cells, differing = result["cells"]
    lines += ["The masks that change are %s." % ", ".join(masks) if masks else "No mask changes."]
    if only_old or only_new:
        lines += ["The GDS file of %s places %d cells and that of %s places %d, with %d and %d placements found in "
                  "one file alone." % (old_label, old_count, new_label, new_count, only_old, only_new)]
    else:
        lines += ["Both files place the same %d cells in the same places." % old_count]
    if differing:
        lines += ["%d of the %d cells have other contents." % (differing, cells), ""]
    else:
        lines += ["Each of the %d cells has the same contents in both files." % cells, ""]
    if reasons:
        lines += ["The compare fails because the %s." % " and the ".join(reasons), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer compare of two GDS files")
    parser.add_argument("old", help="GDS of the released masks")
    parser.add_argument("new", help="GDS to compare with it")
    parser.add_argument("--rst", help="reStructuredText fragment to write")
    parser.add_argument("--old-label", default=None, help="name of the old file in the fragment")
    parser.add_argument("--new-label", default=None, help="name of the new file in the fragment")
    arguments = parser.parse_args()

    start = time.time()
    names = kit_layers()
    old = Side(arguments.old)
    new = Side(arguments.new)
    read = time.time() - start
    result = compare(old, new, names)
    reasons = verdict(result, names)

    old_count, new_count, only_old, only_new = result["placements"]
    print("compare_gds: %s against %s" % (arguments.new, arguments.old))
    print("%d layers compared, %d changed; %d and %d placements, %d only in the old file, %d only in the new; "
          "%d cells compared, %d differ" % (len(result["keys"]), len(result["changed"]), old_count, new_count,
                                            only_old, only_new, *result["cells"]))
    for line in simple_table(HEADER, rows_of(result, names)) if result["changed"] else []:
        print(line)
    for note in result["notes"]:
        print("  " + note)
    print("changed layers: %s" % " ".join(names.get(key) or "%d/%d" % key for key in result["changed"]))
    print("read in %.0f s, compared in %.0f s" % (read, time.time() - start - read))
    if arguments.rst:
        write_rst(arguments.rst, result, names, arguments.old_label or arguments.old,
                  arguments.new_label or arguments.new, reasons)
    if reasons:
        print("GDS COMPARE FAIL: " + " and ".join(reasons))
        return 1
    print("GDS COMPARE PASS: front-end layers and placements unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
