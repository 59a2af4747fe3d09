#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# The GDS writer keeps the DEF reader's die area and placement blockages. The layer properties
# leave both unnamed, and the blockages land on a number that the reader picks (31/0 at both
# levels), so they are named here. Neither is a mask.
MARKERS = {(235, 0): "DIEAREA marker", (31, 0): "PLACEMENT_BLK marker"}
NAME_PROPERTY = 1
SHOWN = 20


def fail(message):
    print(f"compare_masks: {message} FAIL")
    sys.exit(1)


def read_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path} ({error})")
    names = {}
    for properties in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        # a name reads "19   / 0     M1 drawing"
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        fail(f"no named layer in {path}")
    names.update(MARKERS)
    return names


# M1 to M9 and V1 to V9 are wiring, and V0 counts with the base layers
def wiring_layer(name):
    return re.fullmatch(r"[MV][1-9]\d*", name.split()[0]) is not None


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        fail(f"cannot read {path} ({str(error).strip()})")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# a cell is wiring when its whole tree draws on wiring layers alone; empty cells are macros
def wiring_cells(layout, top, layers, names):
    wiring = set()
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        used = [key for key, layer in layers.items() if not cell.bbox(layer).empty()]
        if used and all(key in names and wiring_layer(names[key]) for key in used):
            wiring.add(cell.name)
    return wiring


def placement(instance):
    trans = instance.cplx_trans
    array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb) \
        if instance.is_regular_array() else ()
    return (instance.cell.name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag, array)


def instance_name(instance, layout):
    properties = layout.properties(instance.prop_id) if instance.prop_id else []
    return dict(properties).get(NAME_PROPERTY, "") if properties else ""


def instances(cell):
    counts = Counter()
    first = {}
    for instance in cell.each_inst():
        entry = placement(instance)
        counts[entry] += 1
        first.setdefault(entry, instance)
    return counts, first


def text_set(shapes):
    return Counter((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                   for shape in shapes.each(db.Shapes.STexts))


# every transformation of a cell from the top, arrays expanded
def placements_from_top(layout, top, index, memo):
    if index in memo:
        return memo[index]
    if index == top.cell_index():
        memo[index] = [db.ICplxTrans()]
        return memo[index]
    found = []
    for parent in layout.cell(index).each_parent_inst():
        instance = parent.child_inst()
        above = placements_from_top(layout, top, parent.parent_cell_index(), memo)
        steps = [(i, j) for i in range(instance.na) for j in range(instance.nb)] if instance.is_regular_array() else [(0, 0)]
        for i, j in steps:
            shift = db.ICplxTrans(db.Vector(instance.a.x * i + instance.b.x * j, instance.a.y * i + instance.b.y * j))
            local = shift * instance.cplx_trans
            found.extend(outer * local for outer in above)
    memo[index] = found
    return found


def figure(region, dbu):
    if region.is_empty():
        return "none"
    return f"{region.area() * dbu * dbu:.6f} um2 in {region.count()} polygons"


def where(entry, dbu):
    _, x, y, angle, mirror, _, _ = entry
    return f"({x * dbu:.3f}, {y * dbu:.3f}) {'M' if mirror else 'R'}{angle:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        sys.exit(1 if stop.code else 0)

    names = read_names(arguments.layers)
    start, start_top = read_layout(arguments.start, arguments.top)
    new, new_top = read_layout(arguments.new, arguments.top)
    if abs(start.dbu - new.dbu) > 1e-12:
        fail(f"database units differ ({start.dbu} and {new.dbu} um)")
    dbu = start.dbu
    print(f"compare_masks: {arguments.start} against {arguments.new}, top {arguments.top}")

    sides = (start, new)
    tops = (start_top, new_top)
    maps = [layer_map(layout) for layout in sides]
    keys = sorted(set(maps[0]) | set(maps[1]))
    wiring = [wiring_cells(layout, top, layers, names) for layout, top, layers in zip(sides, tops, maps)]
    trees = [{layout.cell(index).name for index in [top.cell_index()] + list(top.called_cells())}
             for layout, top in zip(sides, tops)]

    def content(side, cell_name, key):
        layout = sides[side]
        cell = layout.cell(cell_name) if cell_name in trees[side] else None
        index = maps[side].get(key)
        if cell is None or index is None:
            return None, None
        return cell, index

    problems = []
    misplaced = []
    windows = defaultdict(lambda: defaultdict(list))
    text_changes = defaultdict(lambda: [0, 0])

    # cells on one side only
    for side, other in ((0, 1), (1, 0)):
        for name in sorted(trees[side] - trees[other]):
            if name not in wiring[side]:
                problems.append(f"cell {name} only in {('start', 'new')[side]}")

    # cell by cell: own shapes, labels and instances
    for name in sorted(trees[0] & trees[1]):
        cells = [layout.cell(name) for layout in sides]
        for key in keys:
            pair = [content(side, name, key) for side in (0, 1)]
            regions = [db.Region(cell.shapes(index)) if cell else db.Region() for cell, index in pair]
            difference = regions[0] ^ regions[1]
            windows[key][name].extend(polygon.bbox() for polygon in difference.each())
            texts = [text_set(cell.shapes(index)) if cell else Counter() for cell, index in pair]
            if texts[0] != texts[1]:
                text_changes[key][0] += sum((texts[0] - texts[1]).values())
                text_changes[key][1] += sum((texts[1] - texts[0]).values())

        placed = [instances(cell) for cell in cells]
        for side in (0, 1):
            for entry in (placed[side][0] - placed[1 - side][0]).elements():
                instance = placed[side][1][entry]
                if not all(entry[0] in wiring[each] for each in (0, 1) if entry[0] in trees[each]):
                    misplaced.append((name, side, entry, instance_name(instance, sides[side])))
                for key, index in maps[side].items():
                    box = instance.bbox(index)
                    if not box.empty():
                        windows[key][name].append(box)

    # placement differences, paired by instance name where both sides have it
    if misplaced:
        by_name = defaultdict(lambda: [[], []])
        for number, (parent, side, entry, instance) in enumerate(misplaced):
            by_name[(parent, instance or f"unnamed {number}")][side].append(entry)
        shown = 0
        for (parent, instance), (in_start, in_new) in sorted(by_name.items()):
            if shown < SHOWN:
                if in_start and in_new:
                    print(f"compare_masks: placed differently in {parent}: {instance} {in_start[0][0]} at "
                          f"{where(in_start[0], dbu)} in start, at {where(in_new[0], dbu)} in new")
                else:
                    entry = (in_start or in_new)[0]
                    print(f"compare_masks: only in {'start' if in_start else 'new'}, in {parent}: {instance} {entry[0]} "
                          f"at {where(entry, dbu)}")
            shown += 1
        if shown > SHOWN:
            print(f"compare_masks: and {shown - SHOWN} more instances placed differently")
        problems.append(f"base cells placed differently or on one side only: {shown}")

    # Each difference window is checked on the flattened layers of both sides, so that a change
    # hidden under another cell's shapes counts as no change of the mask.
    memo = ({}, {})
    changed = []
    unnamed = []
    for key in keys:
        name = names.get(key)
        label = name or "unnamed"
        if name is None:
            unnamed.append(f"{key[0]}/{key[1]}")
        area = db.Region()
        for cell_name, boxes in windows[key].items():
            if not boxes:
                continue
            local = db.Region(boxes)
            transforms = {}
            for side in (0, 1):
                if cell_name in trees[side]:
                    index = sides[side].cell(cell_name).cell_index()
                    for trans in placements_from_top(sides[side], tops[side], index, memo[side]):
                        transforms[str(trans)] = trans
            for trans in transforms.values():
                area += local.transformed(trans)
        status = "unchanged"
        if not area.is_empty():
            area.merge()
            flat = []
            for side in (0, 1):
                index = maps[side].get(key)
                if index is None:
                    flat.append(db.Region())
                    continue
                shapes = db.RecursiveShapeIterator(sides[side], tops[side], index, area, True)
                flat.append(db.Region(shapes) & area)
            removed = flat[0] - flat[1]
            added = flat[1] - flat[0]
            if not removed.is_empty() or not added.is_empty():
                status = f"changed: only in start {figure(removed, dbu)}, only in new {figure(added, dbu)}"
            else:
                status = "unchanged (drawn differently, same geometry)"
        labels = text_changes.get(key)
        if labels:
            status = ("changed:" if status.startswith("unchanged") else status + ",") + \
                f" labels only in start {labels[0]}, only in new {labels[1]}"
        if status.startswith("changed"):
            changed.append((key, label))
        print(f"{label:<22} {f'{key[0]}/{key[1]}':<8} {status}")

    masks = list(dict.fromkeys(label.split()[0] for _, label in changed))
    base = list(dict.fromkeys(label.split()[0] for key, label in changed if key not in names or not wiring_layer(label)))
    if base:
        problems.append(f"layers below the first metal or outside the masks changed: {', '.join(base)}")
    if unnamed:
        problems.append(f"layers without a name in {arguments.layers}: {', '.join(unnamed)}")
    summary = f"changed masks {', '.join(masks) if masks else 'none'}"
    for problem in problems:
        print(f"compare_masks: {problem}")
    print(f"compare_masks: {summary}; {len(keys)} layers compared {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
