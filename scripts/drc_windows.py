#!/usr/bin/env python3
"""Die windows judged by one or more draws of the sign-off DRC, from the window files."""

import argparse
import collections
import concurrent.futures
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
# A window file holds every shape that touches the window and its halo, whole.
# Shapes of this size or less stay near it, and rails and straps are left out.
LOCAL_UM = 5.0
JOBS = 1
# window file's sha256 and grid -> (column, row), kept between runs with --cache
CACHE = {}
HALO_UM = 2.5
# share of the local shapes that must lie in the window found and its halo;
# a wire that reaches into a window brings its whole shape, and at times a
# cell outside the halo (31 of 295 local shapes in one window over the memory)
MAJORITY = 0.8


def window_cell(path, columns, rows, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    points = []
    for layer in layout.layer_indexes():
        for polygon in db.Region(top.begin_shapes_rec(layer)).each():
            box = polygon.bbox().to_dtype(layout.dbu)
            if box.width() <= LOCAL_UM and box.height() <= LOCAL_UM:
                points.append((box.center().x, box.center().y))
    if len(points) < 10:
        raise ValueError(f"{path}: {len(points)} shapes local to a window")

    # candidates: the grid cells that hold most shape centres
    counts = collections.Counter((int(x / pitch_x), int(y / pitch_y)) for x, y in points)
    scores = []
    for (column, row), _ in counts.most_common(4):
        inside = sum(1 for x, y in points
                     if column * pitch_x - HALO_UM <= x <= (column + 1) * pitch_x + HALO_UM
                     and row * pitch_y - HALO_UM <= y <= (row + 1) * pitch_y + HALO_UM)
        scores.append((inside, column, row))
    scores.sort(reverse=True)
    inside, column, row = scores[0]
    if inside < MAJORITY * len(points):
        raise ValueError(f"{path}: window {column},{row} and its halo hold only {inside} of {len(points)} local shapes")
    if len(scores) > 1 and scores[1][0] == inside:
        raise ValueError(f"{path}: windows {column},{row} and {scores[1][1]},{scores[1][2]} fit equally")
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: shapes lie outside the die")
    return column, row


def finished(folder, paths):
    """A counted draw is a sign-off DRC that ran to its verdict: its report
    passes drc, and the deck wrote a report for every window file."""
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.isfile(report):
        return f"{folder}: no report.json beside it, so the draw did not finish"
    with open(report) as handle:
        checks = json.load(handle).get("checks", {})
    status = checks.get("drc", {}).get("status") if isinstance(checks, dict) else None
    if status != "pass":
        return f"{folder}: the run's drc check is {status or 'missing'}, not pass"
    for path in paths:
        if not os.path.isfile(path[:-len(".gds")] + ".lyrdb"):
            return f"{folder}: the deck wrote no report for {os.path.basename(path)}"
    return None


def fail(reason):
    print(f"FAIL drc windows: {reason}")
    sys.exit(1)


def cache_key(path, columns, rows):
    """The content of a window file, with the grid, names what it maps to.
    (A stopped and a whole run of one seed cut the same windows, but the
    files differ in their stream dates, so they are placed apart.)"""
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    return f"{digest} {columns}x{rows}"


def folder_cells(folder, paths, columns, rows, pitch_x, pitch_y):
    keys = [cache_key(path, columns, rows) for path in paths]
    todo = [(key, path) for key, path in zip(keys, paths) if key not in CACHE]
    with concurrent.futures.ProcessPoolExecutor(JOBS) as pool:
        futures = [(key, pool.submit(window_cell, path, columns, rows, pitch_x, pitch_y)) for key, path in todo]
        for key, future in futures:
            try:
                CACHE[key] = list(future.result())
            except ValueError as error:
                fail(f"{error}")
    cells = [tuple(CACHE[key]) for key in keys]
    if len(set(cells)) != len(cells):
        fail(f"{folder} maps two window files to one window")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="*", help="drc folders of sign-off runs")
    parser.add_argument("--at-least", type=float, default=0.0, help="coverage in percent to reach")
    parser.add_argument("-j", type=int, default=1, help="processes that read window files")
    parser.add_argument("--cache", help="file that keeps where each window file was placed")
    parser.add_argument("--layout", help="the GDS that the draws judged; needed by --record and --recorded")
    parser.add_argument("--record", help="write every counted draw, with the windows that it judged, "
                                         "to this file for a later count of the same layout")
    parser.add_argument("--recorded", action="append", default=[],
                        help="count the draws of a file that --record wrote, if --layout is "
                             "byte for byte the GDS that they judged")
    parser.add_argument("--carry", action="append", default=[],
                        help="file of scripts/same_windows.py: a recorded draw of the layout before it "
                             "counts for --layout in the windows whose shapes did not change")
    parser.add_argument("--must-judge", action="append", default=[],
                        help="file of windows, one 'column,row' a line, that the draws must all have "
                             "judged (scripts/eco_windows.py writes those that hold an ECO's nets)")
    args = parser.parse_args()
    global JOBS
    JOBS = args.j
    if args.cache and os.path.isfile(args.cache):
        with open(args.cache) as handle:
            CACHE.update(json.load(handle))

    if not args.draws and not args.recorded:
        fail("no drc folder given")
    layout_sha256 = None
    if args.record or args.recorded or args.carry:
        if not args.layout or not os.path.isfile(args.layout):
            fail(f"--record and --recorded need the judged GDS as --layout, not {args.layout}")
        with open(args.layout, "rb") as handle:
            layout_sha256 = hashlib.sha256(handle.read()).hexdigest()
    die = None
    judged = set()
    draw_cells = []
    records = []
    carries = {}
    for path in args.carry:
        with open(path) as handle:
            carry = json.load(handle)
        if carry.get("after_sha256") != layout_sha256:
            fail(f"{path} compares another layout than {args.layout}")
        carries[carry["before_sha256"]] = (path, carry)
    for path in args.recorded:
        # draws that ran whole before and were written by --record
        with open(path) as handle:
            record = json.load(handle)
        kept = None
        if record.get("layout_sha256") != layout_sha256:
            if record.get("layout_sha256") not in carries:
                fail(f"{path} holds draws of another layout than {args.layout}")
            carry_path, carry = carries[record["layout_sha256"]]
            if carry["grid"] != record["grid"] or carry["die_um"] != record["die_um"]:
                fail(f"{carry_path} holds another die or grid than {path}")
            kept = set(tuple(cell) for cell in carry["unchanged"])
            print(f"{path}: carried through {carry_path}, {len(kept)} unchanged windows")
        box = db.DBox(0, 0, *record["die_um"])
        if die is not None and (abs(box.width() - die.width()) > 1e-3 or abs(box.height() - die.height()) > 1e-3):
            fail(f"{path} holds another die")
        if die is None:
            die = box
            columns, rows = record["grid"]
            pitch_x = die.width() / columns
            pitch_y = die.height() / rows
        if record["grid"] != [columns, rows]:
            fail(f"{path} holds another grid")
        for draw in record["draws"]:
            cells = [tuple(cell) for cell in draw["windows"]]
            if kept is not None:
                cells = [cell for cell in cells if cell in kept]
                draw = {**draw, "windows": sorted(cells), "carried_from": record["layout_sha256"]}
            records.append(draw)
            draw_cells.append(cells)
            new = set(cells) - judged
            judged |= set(cells)
            print(f"recorded {draw['draw']}: {len(cells)} windows, {len(new)} new, "
                  f"{len(judged)} of {columns * rows} so far")
    for folder in args.draws:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            fail(f"no window file in {folder}")
        layout = db.Layout()
        layout.read(paths[0])
        box = layout.top_cell().dbbox()
        if die is not None and (abs(box.width() - die.width()) > 1e-3 or abs(box.height() - die.height()) > 1e-3):
            fail(f"{folder} holds another die than the draws before it")
        if die is None:
            die = layout.top_cell().dbbox()
            columns = math.ceil(round(die.width() / WINDOW_UM, 6))
            rows = math.ceil(round(die.height() / WINDOW_UM, 6))
            pitch_x = die.width() / columns
            pitch_y = die.height() / rows
        cells = folder_cells(folder, paths, columns, rows, pitch_x, pitch_y)
        unfinished = finished(folder, paths)
        if unfinished:
            fail(unfinished)
        draw_cells.append(cells)
        with open(os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")) as handle:
            drc = json.load(handle)["checks"]["drc"]
        records.append({"draw": os.path.basename(os.path.dirname(os.path.abspath(folder))),
                        "seconds": drc.get("seconds"),
                        "drc_violations": drc.get("figures", {}).get("drc_violations", {}).get("value"),
                        "windows": sorted(cells)})
        new = set(cells) - judged
        judged |= set(cells)
        print(f"{folder}: {len(cells)} windows, {len(new)} new, {len(judged)} of {columns * rows} so far")

    coverage = 100.0 * len(judged) / (columns * rows)
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - judged)
    print(f"die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} windows of "
          f"{pitch_x:.3f} x {pitch_y:.3f} um")
    # map of the die, top row first: the draw that first judged each window
    first = {}
    for index, cells in enumerate(draw_cells):
        for cell in cells:
            first.setdefault(cell, index)
    symbols = "0123456789abcdefghijklmnopqrstuvwxyz"
    for row in reversed(range(rows) if draw_cells else []):
        print("  " + "".join(symbols[first[c, row]] if (c, row) in first else "." for c in range(columns)))
    if draw_cells and missing:
        print("not judged (column, row): " + " ".join(f"{c},{r}" for c, r in missing))
    if args.cache:
        with open(args.cache, "w") as handle:
            json.dump(CACHE, handle)
    if args.record:
        # one draw a line, so that a record grows by lines
        head = {"generated_by": "scripts/drc_windows.py --record, from the window files of "
                                "whole draws of the sign-off's DRC",
                "layout_sha256": layout_sha256,
                "die_um": [round(die.width(), 3), round(die.height(), 3)],
                "grid": [columns, rows]}
        lines = ["{"] + [f" {json.dumps(key)}: {json.dumps(value)}," for key, value in head.items()]
        lines.append(' "draws": [')
        lines += [f"  {json.dumps(draw)}" + ("," if index < len(records) - 1 else "")
                  for index, draw in enumerate(records)]
        lines += [" ]", "}"]
        with open(args.record, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    required = set()
    for path in args.must_judge:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = re.fullmatch(r"(\d+),(\d+)", line.strip())
                if not match:
                    fail(f"{path}:{number}: not a window 'column,row': {line.strip()!r}")
                cell = (int(match.group(1)), int(match.group(2)))
                if not (cell[0] < columns and cell[1] < rows):
                    fail(f"{path}:{number}: window {cell[0]},{cell[1]} lies outside the {columns} x {rows} grid")
                required.add(cell)
        if not required:
            fail(f"{path} names no window")
    unjudged_required = sorted(required - judged)
    if args.must_judge:
        print(f"windows that must be judged: {len(required)}, of them not judged: {len(unjudged_required)}"
              + (" (" + " ".join(f"{c},{r}" for c, r in unjudged_required) + ")" if unjudged_required else ""))
    verdict = "PASS" if coverage >= args.at_least and not unjudged_required else "FAIL"
    print(f"{verdict} drc windows: {len(judged)} of {columns * rows} judged, {coverage:.1f}% "
          f"(at least {args.at_least:g}%)"
          + (f", {len(unjudged_required)} of {len(required)} windows that must be judged are not" if unjudged_required else ""))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
