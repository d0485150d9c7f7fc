#!/usr/bin/env python3
"""Fails unless two LEF abstracts give a macro the same size and every pin the same shapes."""

import argparse
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].append((layer, *(f"{float(value):.4f}" for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return size, {name: sorted(shapes) for name, shapes in pins.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF whose pins the other must keep")
    parser.add_argument("other")
    parser.add_argument("--label", default="same_pins")
    args = parser.parse_args()
    try:
        size, pins = read_lef(args.reference)
        other_size, other_pins = read_lef(args.other)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.label}: {error}")
        return 1
    faults = []
    if size != other_size:
        faults.append(f"size {other_size[0]} x {other_size[1]} against {size[0]} x {size[1]}")
    for name in sorted(set(pins) | set(other_pins)):
        if name not in other_pins:
            faults.append(f"pin {name} missing")
        elif name not in pins:
            faults.append(f"pin {name} added")
        elif pins[name] != other_pins[name]:
            faults.append(f"pin {name} at {other_pins[name][0]} against {pins[name][0]}")
    if faults:
        print(f"FAIL {args.label}: {args.other} differs from {args.reference} in {len(faults)} items")
        for fault in faults[:20]:
            print(f"  {fault}")
        return 1
    print(f"PASS {args.label}: {args.other} has the size and the {len(pins)} pins of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
