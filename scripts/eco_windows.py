#!/usr/bin/env python3
"""Windows of the sign-off DRC's grid that hold a net that an ECO changed.

Reads the signal nets of two DEF files of one die, before and after the ECO,
and names every net whose connections or wiring differ, or that only one of
them has. Each such net's wires and vias, before and after, are laid on the
grid of about 10 um windows that the sign-off's DRC cuts the die into (the
same grid as scripts/drc_windows.py), and the windows that they touch are
written one a line as "column,row", counted from the south-west corner.
Special nets (supplies) are compared too, and any difference there fails,
since a metal ECO must not touch the grid.
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0


def fail(reason):
    print(f"FAIL eco windows: {reason}")
    sys.exit(1)


def read_def(path):
    """-> (units per um, die box in DEF units, {net: text}, {special net: text})"""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    sections = {}
    for name in ("NETS", "SPECIALNETS"):
        match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if not match:
            fail(f"{path}: no {name} section")
        nets = {}
        # a net starts with "- name" at the head of a statement and ends with ";"
        for statement in re.split(r";\s*\n", match.group(2)):
            statement = statement.strip()
            if not statement:
                continue
            if not statement.startswith("- "):
                fail(f"{path}: unparsed {name} statement: {statement[:80]}")
            net = statement[2:].split(None, 1)[0]
            nets[net] = " ".join(statement.split())
        if len(nets) != int(match.group(1)):
            fail(f"{path}: {name} says {match.group(1)} nets, {len(nets)} read")
        sections[name] = nets
    return int(units.group(1)), tuple(int(value) for value in die.groups()), sections["NETS"], sections["SPECIALNETS"]


def wire_boxes(statement, path):
    """Boxes (x0, y0, x1, y1) in DEF units of every wire segment, via and
    patch of a net's ROUTED, FIXED or COVER wiring."""
    boxes = []
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    index = 0
    in_wiring = False
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            in_wiring = True
            last = None
            index += 1
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            in_wiring = False
        if in_wiring and token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                fail(f"{path}: unparsed point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                boxes.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            else:
                boxes.append((x, y, x, y))
            last = (x, y)
            index = close + 1
            continue
        if in_wiring and token == "RECT":
            if tokens[index + 1] != "(" or last is None:
                fail(f"{path}: unparsed RECT")
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            boxes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index += 7
            continue
        index += 1
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--out", required=True, help="file of windows, one 'column,row' a line")
    parser.add_argument("--nets", help="file of the changed nets' names")
    args = parser.parse_args()

    units, die, before, before_special = read_def(args.before)
    units_after, die_after, after, after_special = read_def(args.after)
    if (units, die) != (units_after, die_after):
        fail("the two DEF files hold different dies or units")
    changed_special = sorted(name for name in set(before_special) | set(after_special)
                             if before_special.get(name) != after_special.get(name))
    if changed_special:
        fail(f"special nets differ: {' '.join(changed_special[:10])}")
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    if not changed:
        fail("no net differs between the two DEF files")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(round(width / WINDOW_UM, 6))
    rows = math.ceil(round(height / WINDOW_UM, 6))
    pitch_x = width / columns
    pitch_y = height / rows
    windows = set()
    wired = 0
    for name in changed:
        boxes = []
        for nets, path in ((before, args.before), (after, args.after)):
            if name in nets:
                boxes += wire_boxes(nets[name], path)
        wired += bool(boxes)
        for x0, y0, x1, y1 in boxes:
            c0 = int(((x0 - die[0]) / units) / pitch_x)
            c1 = int(((x1 - die[0]) / units) / pitch_x)
            r0 = int(((y0 - die[1]) / units) / pitch_y)
            r1 = int(((y1 - die[1]) / units) / pitch_y)
            for column in range(max(c0, 0), min(c1, columns - 1) + 1):
                for row in range(max(r0, 0), min(r1, rows - 1) + 1):
                    windows.add((column, row))
    if not windows:
        fail(f"{len(changed)} nets differ, but none has a wire")
    with open(args.out, "w") as handle:
        handle.write("".join(f"{column},{row}\n" for column, row in sorted(windows)))
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("".join(f"{name}\n" for name in changed))
    print(f"eco windows: {len(changed)} nets differ ({wired} with wires), in {len(windows)} of "
          f"{columns * rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um: "
          + " ".join(f"{column},{row}" for column, row in sorted(windows)))


if __name__ == "__main__":
    main()
