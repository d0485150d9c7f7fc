#!/usr/bin/env python3
"""Windows of the sign-off DRC's grid whose shapes are the same in two GDS files of one die.

A window counts as unchanged when no shape, instance or cell that reaches
into it or its halo differs between the two layouts. Shapes are compared
whole, as the sign-off cuts them, so a wire that changed anywhere changes
every window that it touches.
"""

import argparse
import collections
import hashlib
import json
import math
import sys

import klayout.db as db

# The sign-off cuts each window with 0.6 um of margin; we take more.
HALO_UM = 1.0


def fail(reason):
    print(f"FAIL same windows: {reason}")
    sys.exit(1)


def sha256(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def instance_key(layout, inst):
    array = (inst.da, inst.db, inst.na, inst.nb) if inst.is_regular_array() else ()
    return f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans} {array}"


def cell_digest(layout, cell):
    """Digest of a cell's own shapes and instances, by layer and cell name"""
    lines = []
    for index in layout.layer_indexes():
        info = str(layout.get_info(index))
        lines += [f"{info} {shape}" for shape in cell.shapes(index).each()]
    lines += [instance_key(layout, inst) for inst in cell.each_inst()]
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def top_items(layout, top):
    """{item: [boxes in um]} of the top cell's shapes and instances"""
    items = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = str(layout.get_info(index))
        for shape in top.shapes(index).each():
            items[f"{info} {shape}"].append(shape.dbbox())
    for inst in top.each_inst():
        items[instance_key(layout, inst)].append(inst.dbbox())
    return items


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path}: {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS whose draws are recorded")
    parser.add_argument("--after", required=True, help="GDS of the new layout")
    parser.add_argument("--record", required=True, help="draws of the GDS before (scripts/drc_windows.py --record)")
    parser.add_argument("--out", required=True, help="JSON file of the changed and unchanged windows")
    args = parser.parse_args()

    with open(args.record) as handle:
        record = json.load(handle)
    before_sha256 = sha256(args.before)
    after_sha256 = sha256(args.after)
    if record.get("layout_sha256") != before_sha256:
        fail(f"{args.before} is not the layout that {args.record} judged")
    if after_sha256 == before_sha256:
        fail("the two layouts are the same file")

    before, before_top = read(args.before)
    after, after_top = read(args.after)
    if abs(before.dbu - after.dbu) > 1e-12 or before_top.name != after_top.name:
        fail("the two layouts differ in units or top cell")
    die = before_top.dbbox()
    if die != after_top.dbbox():
        fail(f"the dies differ: {die} and {after_top.dbbox()}")
    if abs(die.width() - record["die_um"][0]) > 1e-3 or abs(die.height() - record["die_um"][1]) > 1e-3:
        fail(f"the record's die {record['die_um']} is not {die}")
    columns, rows = record["grid"]
    if (columns, rows) != (math.ceil(round(die.width() / 10.0, 6)), math.ceil(round(die.height() / 10.0, 6))):
        fail(f"the record's grid {columns} x {rows} does not fit the die")
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows

    # cells below the top
    names = {cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()}
    changed_cells = set()
    for name in names - {before_top.name}:
        old, new = before.cell_by_name(name), after.cell_by_name(name)
        if old is None or new is None or cell_digest(before, before.cell(old)) != cell_digest(after, after.cell(new)):
            changed_cells.add(name)

    # top cell, as multisets of shapes and instances
    old_items = top_items(before, before_top)
    new_items = top_items(after, after_top)
    boxes = []
    for key in set(old_items) | set(new_items):
        old_boxes, new_boxes = old_items.get(key, []), new_items.get(key, [])
        if len(old_boxes) != len(new_boxes) or sorted(map(str, old_boxes)) != sorted(map(str, new_boxes)):
            boxes += old_boxes + new_boxes
    for layout, top in ((before, before_top), (after, after_top)):
        for inst in top.each_inst():
            if layout.cell(inst.cell_index).name in changed_cells:
                boxes.append(inst.dbbox())

    changed = set()
    for box in boxes:
        box = box.enlarged(HALO_UM, HALO_UM)
        for column in range(max(0, int((box.left - die.left) / pitch_x)), min(columns - 1, int((box.right - die.left) / pitch_x)) + 1):
            for row in range(max(0, int((box.bottom - die.bottom) / pitch_y)), min(rows - 1, int((box.top - die.bottom) / pitch_y)) + 1):
                changed.add((column, row))
    unchanged = sorted(set((c, r) for c in range(columns) for r in range(rows)) - changed)
    with open(args.out, "w") as handle:
        json.dump({"generated_by": "scripts/same_windows.py", "before": args.before, "before_sha256": before_sha256,
                   "after": args.after, "after_sha256": after_sha256, "die_um": record["die_um"],
                   "grid": [columns, rows], "halo_um": HALO_UM, "changed_cells": sorted(changed_cells),
                   "changed": sorted(changed), "unchanged": unchanged}, handle, indent=1)
        handle.write("\n")
    print(f"same windows: {len(boxes)} shapes or instances differ, {len(changed_cells)} cells; "
          f"{len(changed)} of {columns * rows} windows changed: " + " ".join(f"{c},{r}" for c, r in sorted(changed)))


if __name__ == "__main__":
    main()
