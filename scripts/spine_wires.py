"""Wires and cells in the top's spine, from a routed DEF, for the
specification's sizing of the spine (Compact derivative).

The spine is the band between the two tile rows. At cuts across it every
--step um along its length, the script counts the horizontal signal wires on
each layer (distinct tracks that a wire of that layer covers at the cut) and
the nets that cross the cut, and sets them against the tracks that the band
holds. It also sums the standard cells placed in the band.

    python3 scripts/spine_wires.py --def build/hoiho_dfe/final/hoiho_dfe.def \
        --lef TECH.lef --lef CELLS.lef ... [--band YLO,YHI] [--span XLO,XHI]

Without --band and --span the band is found from the eight tile instances
(u_tile0..7): between the south row's top edge and the north row's bottom
edge, over the rows' length. The script fails on a DEF without routed signal
wires in the band, or without the eight tiles.
"""

import argparse
import math
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL spine_wires: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def parse_def(path):
    units = None
    tracks = {}
    components = []
    wires = []  # (net, layer, x1, y1, x2, y2) in DEF units
    section = None
    net = None
    text = open(path).read()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        # "END SECTION" carries no semicolon, so it heads the next statement
        while len(words) >= 2 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        head = words[0]
        if head == "UNITS" and len(words) >= 4:
            units = int(words[3])
            continue
        if head == "TRACKS":
            # TRACKS Y start DO count STEP step LAYER name
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            layers = words[8:]
            for layer in layers:
                tracks.setdefault((layer, axis), []).append((start, count, step))
            continue
        if head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = head
            continue
        if section == "COMPONENTS" and head == "-":
            name, master = words[1], words[2]
            if "PLACED" in words or "FIXED" in words:
                key = "PLACED" if "PLACED" in words else "FIXED"
                at = words.index(key)
                components.append((name, master, int(words[at + 2]), int(words[at + 3]), words[at + 5]))
            continue
        if section == "NETS" and head == "-":
            net = words[1]
            index = 2
            layer = None
            points = []
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    points = []
                    index += 2
                    continue
                if word == "(" and layer is not None:
                    x = words[index + 1]
                    y = words[index + 2]
                    last = points[-1] if points else (None, None)
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if points:
                        wires.append((net, layer, points[-1][0], points[-1][1], x, y))
                    points.append((x, y))
                    close = words.index(")", index)
                    index = close + 1
                    continue
                if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = None
                index += 1
    if units is None:
        fail(f"{path} has no UNITS statement")
    return units, tracks, components, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the cells' sizes")
    parser.add_argument("--band", help="YLO,YHI of the spine in um")
    parser.add_argument("--span", help="XLO,XHI of the spine in um")
    parser.add_argument("--step", type=float, default=0.5, help="spacing of the cuts in um")
    parser.add_argument("--layers", default="M2,M4,M6", help="horizontal signal layers")
    args = parser.parse_args()

    units, tracks, components, wires = parse_def(args.def_file)
    um = lambda value: value / units
    sizes = read_lef_sizes(args.lef)

    tiles = {name: (x, y, master, orient) for name, master, x, y, orient in components if re.fullmatch(r"u_tile[0-7]", name)}
    if args.band and args.span:
        ylo, yhi = (float(v) for v in args.band.split(","))
        xlo, xhi = (float(v) for v in args.span.split(","))
    else:
        if len(tiles) != 8:
            fail(f"found {len(tiles)} of the eight tiles u_tile0..7 in {args.def_file}")
        master = tiles["u_tile0"][2]
        if master not in sizes:
            fail(f"no SIZE for {master}: give its LEF")
        width, height = sizes[master]
        south = [tiles[f"u_tile{i}"] for i in range(4)]
        north = [tiles[f"u_tile{i}"] for i in range(4, 8)]
        ylo = max(um(t[1]) for t in south) + height
        yhi = min(um(t[1]) for t in north)
        xlo = min(um(t[0]) for t in south)
        xhi = max(um(t[0]) for t in south) + width
    if yhi <= ylo or xhi <= xlo:
        fail(f"empty spine band y {ylo:.3f}-{yhi:.3f}, x {xlo:.3f}-{xhi:.3f}")
    print(f"spine band: y {ylo:.3f} to {yhi:.3f} um ({yhi - ylo:.3f} um high), x {xlo:.3f} to {xhi:.3f} um")

    layers = args.layers.split(",")
    capacity = {}
    pitch = {}
    for layer in layers:
        rows = tracks.get((layer, "Y"))
        if not rows:
            fail(f"the DEF has no horizontal (TRACKS Y) tracks on {layer}")
        count = 0
        for start, number, step in rows:
            for k in range(number):
                y = um(start + k * step)
                if ylo <= y <= yhi:
                    count += 1
        capacity[layer] = count
        pitch[layer] = (yhi - ylo) / count if count else float("inf")

    # horizontal wires in the band
    by_layer = defaultdict(list)
    for net, layer, x1, y1, x2, y2 in wires:
        if layer not in capacity or y1 != y2 or x1 == x2:
            continue
        y = um(y1)
        if not (ylo <= y <= yhi):
            continue
        by_layer[layer].append((min(um(x1), um(x2)), max(um(x1), um(x2)), y, net))
    if not any(by_layer.values()):
        fail(f"no routed horizontal signal wire on {args.layers} in the band")

    cuts = [xlo + args.step * (k + 0.5) for k in range(int((xhi - xlo) / args.step))]
    used = {layer: [] for layer in layers}
    nets_at = []
    for x in cuts:
        nets = set()
        for layer in layers:
            ys = set()
            for x1, x2, y, net in by_layer[layer]:
                if x1 <= x <= x2:
                    ys.add(y)
                    nets.add(net)
            used[layer].append(len(ys))
        nets_at.append(len(nets))

    def percentile(values, share):
        ordered = sorted(values)
        return ordered[min(len(ordered) - 1, int(math.ceil(share * len(ordered))) - 1)]

    print(f"cuts: {len(cuts)}, every {args.step} um")
    total_capacity = sum(capacity.values())
    for layer in layers:
        values = used[layer]
        print(f"{layer}: {capacity[layer]} tracks in the band (one per {pitch[layer]:.3f} um); used at a cut: "
              f"peak {max(values)}, 95th percentile {percentile(values, 0.95)}, mean {sum(values) / len(values):.1f}")
    sums = [sum(used[layer][k] for layer in layers) for k in range(len(cuts))]
    print(f"all layers: {total_capacity} tracks; used at a cut: peak {max(sums)} ({100.0 * max(sums) / total_capacity:.1f}%), "
          f"95th percentile {percentile(sums, 0.95)}, mean {sum(sums) / len(sums):.1f}")
    print(f"nets crossing a cut: peak {max(nets_at)}, 95th percentile {percentile(nets_at, 0.95)}, "
          f"mean {sum(nets_at) / len(nets_at):.1f}")
    peak_at = cuts[sums.index(max(sums))]
    print(f"busiest cut at x {peak_at:.1f} um")

    # standard cells in the band
    area = 0.0
    count = 0
    missing = set()
    for name, master, x, y, orient in components:
        if re.fullmatch(r"u_tile[0-7]", name):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cx, cy = um(x) + width / 2, um(y) + height / 2
        if xlo <= cx <= xhi and ylo <= cy <= yhi and height < 1.0:
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            area += width * height
            count += 1
    if missing:
        fail(f"no SIZE for {len(missing)} masters, such as {sorted(missing)[0]}: give their LEF")
    band_area = (yhi - ylo) * (xhi - xlo)
    print(f"standard cells in the band (taps and fill left out): {count}, {area:.1f} um2, "
          f"{100.0 * area / band_area:.1f}% of its {band_area:.1f} um2")


if __name__ == "__main__":
    main()
