#!/usr/bin/env python3
"""Copies of a level's design description and sign-off configuration with another clk period."""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="dfe_tile or hoiho_dfe")
    parser.add_argument("period_ps", help="clk period in ps, as in the file names (0909)")
    parser.add_argument("--out", default="build/periods")
    args = parser.parse_args()

    stem = f"{args.level}.p{args.period_ps}"
    period_ns = int(args.period_ps) / 1000.0
    os.makedirs(args.out, exist_ok=True)

    # design description, clk first
    with open(f"designs/{args.level}.json") as handle:
        design = json.load(handle)
    clock = design["clocks"][0]
    if clock["port"] != "clk":
        sys.exit(f"{args.level}: the first clock is {clock['port']}, not clk")
    clock["period_ns"] = period_ns
    clock["target_ns"] = period_ns
    design_path = f"{args.out}/{stem}.json"
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # The clocks file names the design, and included files may not override each other, so it
    # is copied with the design replaced and the configuration includes the copy.
    common = f"signoff/{args.level}.clocks.toml"
    with open(common) as handle:
        text = handle.read()
    text, count = re.subn(r'^design = ".*"$', f'design = "{design_path}"', text, flags=re.M)
    if count != 1:
        sys.exit(f"{common}: {count} design lines, expected 1")
    common_path = f"{args.out}/{stem}.clocks.toml"
    with open(common_path, "w") as handle:
        handle.write(text)

    config = f"signoff/{args.level}.toml"
    with open(config) as handle:
        text = handle.read()
    if text.count(f'"{common}"') != 1:
        sys.exit(f"{config}: does not include {common} once")
    with open(f"{args.out}/{stem}.toml", "w") as handle:
        handle.write(text.replace(f'"{common}"', f'"{common_path}"'))


if __name__ == "__main__":
    main()
