#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells of each level."""

import argparse
import os
import re
import sys

import netlist

SLVT_MAX_PCT = 32.0
RVT_MIN_PCT = 30.0

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(\w+)$")


def def_masters(path):
    """Master of every component of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != declared or section.group(2).count(";") != declared:
        raise ValueError(f"{len(masters)} components read of {declared} declared")
    return masters


def netlist_masters(path, top):
    modules = netlist.read([path])
    if top not in modules:
        raise ValueError(f"no module {top}")
    return [instance.master for instance in modules[top].instances]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=DEF or NAME=NETLIST")
    parser.add_argument("--macro", action="append", default=[])
    options = parser.parse_args()

    failures = []
    for entry in options.level:
        name, _, path = entry.partition("=")
        if not os.path.isfile(path):
            print(f"  {name}: missing {path}")
            failures.append(f"{name} missing")
            continue
        try:
            masters = netlist_masters(path, name) if path.endswith(".v") else def_masters(path)
        except ValueError as error:
            print(f"  {name}: cannot read {path}: {error}")
            failures.append(f"{name} unreadable")
            continue

        count = {flavor: 0 for flavor in FLAVORS}
        aside = 0
        macros = 0
        unknown = set()
        for master in masters:
            if PHYSICAL_ONLY.match(master):
                aside += 1
                continue
            if master in options.macro:
                macros += 1
                continue
            match = CELL.search(master)
            if match and match.group(1) in FLAVORS:
                count[match.group(1)] += 1
            else:
                unknown.add(master)
        if unknown:
            print(f"  {name}: masters of no known flavour: {' '.join(sorted(unknown))}")
            failures.append(f"{name} unknown masters")
            continue
        cells = sum(count.values())
        if cells == 0:
            print(f"  {name}: no standard cells in {path}")
            failures.append(f"{name} empty")
            continue
        share = {flavor: 100.0 * count[flavor] / cells for flavor in FLAVORS}
        print(f"  {name} ({path}): {cells} cells, "
              + ", ".join(f"{FLAVORS[flavor]} {count[flavor]} ({share[flavor]:.1f}%)" for flavor in FLAVORS)
              + f"; {aside} tap, fill and decap cells and {macros} macros left out")
        slvt_ok = share["SL"] <= SLVT_MAX_PCT
        rvt_ok = share["R"] >= RVT_MIN_PCT
        print(f"  {name}: SLVT {share['SL']:.1f}% against at most {SLVT_MAX_PCT:.0f}%: {'pass' if slvt_ok else 'FAIL'}")
        print(f"  {name}: RVT {share['R']:.1f}% against at least {RVT_MIN_PCT:.0f}%: {'pass' if rvt_ok else 'FAIL'}")
        if not slvt_ok:
            failures.append(f"{name} SLVT {share['SL']:.1f}%")
        if not rvt_ok:
            failures.append(f"{name} RVT {share['R']:.1f}%")

    if failures:
        print(f"FAIL vt_mix: {', '.join(failures)}")
        return 1
    print(f"PASS vt_mix: {', '.join(entry.partition('=')[0] for entry in options.level)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
