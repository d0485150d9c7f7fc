#!/usr/bin/env python3
"""Layers whose wiring differs between two DEF files of one die.

Each signal net's wiring is read as a set of shapes per layer: wire
segments, patches and vias, with a via counted on its cut layer and on both
metal layers that it joins. A net that differs only in its connections
(pins moved to or from it) is listed apart from one whose shapes differ.
With --keep, every named layer must be unchanged, and with --others-kept
every net that is not the ECO's own must keep its shapes.
"""

import argparse
import collections
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_windows import read_def  # noqa: E402


def fail(reason):
    print(f"FAIL eco layers: {reason}")
    sys.exit(1)


def via_layers(path):
    """{via name: (bottom metal, cut, top metal)} of the DEF's own VIAS section"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.M | re.S)
    layers = {}
    if section:
        for statement in re.split(r";\s*\n", section.group(1)):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            named = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if named:
                layers[words[1]] = named.groups()
                continue
            drawn = sorted(set(re.findall(r"\+\s*RECT\s+(\S+)", statement)))
            cuts = [layer for layer in drawn if layer.startswith("V")]
            metals = sorted((layer for layer in drawn if layer.startswith("M")), key=lambda name: int(name[1:]))
            if len(cuts) != 1 or len(metals) != 2:
                fail(f"{path}: via {words[1]} has layers {drawn}")
            layers[words[1]] = (metals[0], cuts[0], metals[1])
    return layers


def layers_of_via(name, known):
    if name in known:
        return known[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        fail(f"via {name} is neither in the VIAS section nor named VIAnm")
    bottom, top = match.groups()
    return (f"M{bottom}", f"V{bottom}", f"M{top}")


def shapes(statement, vias):
    """{layer: set of shapes} of a net's ROUTED, FIXED or COVER wiring"""
    found = collections.defaultdict(set)
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    index = 0
    in_wiring = False
    layer = None
    style = ()
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            in_wiring = True
            layer = tokens[index + 1]
            style = ()
            last = None
            index += 2
            continue
        if token == "+":
            in_wiring = False
        if not in_wiring:
            index += 1
            continue
        if token in ("TAPER", "VIRTUAL"):
            style += (token,)
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            style += (token, tokens[index + 1])
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = tuple(values[2:])
            if last is not None:
                ends = sorted([last[:2], (x, y)])
                found[layer].add(("wire", *ends[0], *ends[1], last[2], extension, style))
            last = (x, y, extension)
            index = close
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            found[layer].add(("rect", last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1, style))
            index += 6
        elif last is not None and re.match(r"[A-Za-z]", token):
            for via_layer in layers_of_via(token, vias):
                found[via_layer].add(("via", token, last[0], last[1]))
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--own", help="the ECO's report, whose 'net' and 'released' lines give its own nets; the others are counted apart")
    parser.add_argument("--keep", default="", help="layers that must be unchanged, comma-separated")
    parser.add_argument("--frozen", help="sign-off configuration whose [frozen] layers must be unchanged too")
    parser.add_argument("--others-kept", action="store_true", help="fail if a net outside --own changed its shapes")
    parser.add_argument("--out", help="file that gets each net with changed shapes and its layers")
    args = parser.parse_args()

    _, die, before, _ = read_def(args.before)
    _, die_after, after, _ = read_def(args.after)
    if die != die_after:
        fail("the two DEF files hold different dies")
    vias = {**via_layers(args.before), **via_layers(args.after)}
    own = set()
    if args.own:
        with open(args.own) as handle:
            # the ECO's report: its nets and the held nets that gave way to them
            own = {words[1] for words in map(str.split, handle) if len(words) == 2 and words[0] in ("net", "released")}
        if not own:
            fail(f"{args.own} names no net")
    elif args.others_kept:
        fail("--others-kept needs the ECO's own nets as --own")

    differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    reshaped = {}
    for name in differing:
        old = shapes(before.get(name, ""), vias)
        new = shapes(after.get(name, ""), vias)
        layers = sorted((layer for layer in set(old) | set(new) if old.get(layer, set()) != new.get(layer, set())),
                        key=lambda layer: (int(layer[1:]), layer[0] == "M"))
        if layers:
            reshaped[name] = layers

    def layer_counts(names):
        counts = collections.Counter(layer for name in names for layer in reshaped[name])
        return " ".join(f"{layer} {counts[layer]}" for layer in sorted(counts, key=lambda layer: (int(layer[1:]), layer[0] == "M")))

    others = [name for name in reshaped if name not in own]
    changed_layers = sorted({layer for layers in reshaped.values() for layer in layers},
                            key=lambda layer: (int(layer[1:]), layer[0] == "M"))
    print(f"eco layers: {len(differing)} nets differ, {len(reshaped)} in their shapes "
          f"({len(reshaped) - len(others)} of the ECO's own, {len(others)} others)")
    print(f"eco layers: changed layers: {' '.join(changed_layers) or 'none'}")
    if own:
        print(f"eco layers: own nets by layer: {layer_counts([name for name in reshaped if name in own]) or 'none'}")
    print(f"eco layers: other nets by layer: {layer_counts(others) or 'none'}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("".join(f"{name}\t{'own' if name in own else 'other'}\t{' '.join(layers)}\n"
                                 for name, layers in sorted(reshaped.items())))

    kept = [layer for layer in args.keep.split(",") if layer]
    if args.frozen:
        with open(args.frozen, "rb") as handle:
            layers = tomllib.load(handle).get("frozen", {}).get("layers", [])
        if not layers:
            fail(f"{args.frozen} has no [frozen] layers")
        kept += [layer for layer in layers if layer not in kept]
    broken = [layer for layer in kept if layer in changed_layers]
    faults = []
    if broken:
        faults.append(f"layers that must be kept changed: {' '.join(broken)}")
    if args.others_kept and others:
        faults.append(f"{len(others)} nets that are not the ECO's own changed: {' '.join(sorted(others)[:10])}")
    for fault in faults:
        print(f"FAIL eco layers: {fault}")
    if faults:
        sys.exit(1)
    if kept or args.others_kept:
        print("PASS eco layers:" + (f" {' '.join(kept)} unchanged" if kept else "")
              + ("," if kept and args.others_kept else "") + (" no other net changed" if args.others_kept else ""))


if __name__ == "__main__":
    main()
