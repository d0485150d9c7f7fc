#!/usr/bin/env python3
"""Copy of a Liberty view with one pin's late clock-to-output table scaled."""

import argparse
import re
import sys

GROUP = re.compile(r"timing\(\)\s*\{.*?\n\s*\}\n\s*\}", re.S)
NUMBER = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--table", required=True, choices=["cell_rise", "cell_fall"])
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()

    start = text.find(f'pin("{options.pin}")')
    if start < 0:
        print(f"no pin {options.pin} in {options.source}")
        return 1
    following = re.compile(r"\n\s*(pin|bus)\(").search(text, start + 1)
    end = following.start() if following else len(text)

    # The late group is the one without an sdf_cond.
    table = re.compile(rf"{options.table}\(\w+\)\s*\{{\s*values\((.*?)\);", re.S)
    found = []
    for group in GROUP.finditer(text, start, end):
        if "sdf_cond" not in group.group():
            found += [match for match in table.finditer(text, group.start(), group.end())]
    if len(found) != 1:
        print(f"{options.pin}: {len(found)} late {options.table} tables, not one")
        return 1

    values = found[0]
    scaled = NUMBER.sub(lambda number: f"{float(number.group()) * options.factor:.2f}", values.group(1))
    with open(options.target, "w") as handle:
        handle.write(text[:values.start(1)] + scaled + text[values.end(1):])
    print(f"{options.pin}: late {options.table} scaled by {options.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
