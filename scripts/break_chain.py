#!/usr/bin/env python3
"""Copy of a netlist with one scan flop in mid-chain fed from its own D net instead of the chain."""

import argparse
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()
    modules = netlist.read([options.source])
    if len(modules) != 1:
        print(f"break_chain: {options.source} holds {len(modules)} modules, expected one")
        return 1
    (module,) = modules.values()

    # a flop whose SI comes straight from another flop's QN
    outputs = {instance.pins["QN"][0] for instance in module.instances
               if instance.master.startswith("SDFH") and instance.pins.get("QN")}
    candidates = sorted(instance.name for instance in module.instances
                        if instance.master.startswith("SDFH") and instance.pins.get("SI", [None])[0] in outputs)
    if not candidates:
        print(f"break_chain: no flop in {options.source} is fed by another flop's QN")
        return 1
    victim = candidates[len(candidates) // 2]

    statement = re.search(re.escape(victim) + r"\s*\((.*?)\);", text, re.S)
    data = re.search(r"\.D\(([^()]*)\)", statement.group(1))
    scan = re.search(r"\.SI\(([^()]*)\)", statement.group(1))
    if not data or not scan:
        print(f"break_chain: cannot find the D and SI pins of {victim}")
        return 1
    changed = statement.group(0).replace(scan.group(0), f".SI({data.group(1)})")
    with open(options.target, "w") as handle:
        handle.write(text[:statement.start()] + changed + text[statement.end():])
    print(f"break_chain: {victim} now shifts in its D net {data.group(1).strip()} instead of {scan.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
