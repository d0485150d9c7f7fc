#!/usr/bin/env python3
"""Setup and hold of hoiho_dfe across the hierarchy, each corner and mode in a session of its own."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
RESULT = re.compile(r"^RESULT (\S+) (\S+) (setup|hold) wns_ps (\S+) tns_ps (\S+) failing_endpoints (\d+)$", re.M)


def session(corner, libs, mode, sdc, options):
    label = f"{corner} {mode}"
    environment = dict(os.environ, LIBS=" ".join(libs), TILE_NETLIST=options.tile_netlist,
                       TOP_NETLIST=options.top_netlist, TILE_SPEF=options.tile_spef, TOP_SPEF=options.top_spef,
                       SDC=sdc, LABEL=label, CLOCK_TREE="1" if options.clock_tree else "0")
    log = os.path.join(options.work, f"{corner}.{mode}.log")
    try:
        with open(log, "w") as handle:
            code = subprocess.run(["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "flat_timing.tcl")],
                                  env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    with open(log) as handle:
        text = handle.read()
    return label, code, log, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIB,LIB,...")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--parasitics", required=True, help="where the parasitics come from, for the report")
    parser.add_argument("--clock-tree", action="store_true", help="the netlists hold their clock trees")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sessions", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    label = "flat_timing hoiho_dfe"

    corners = [(name, libs.split(",")) for name, libs in (entry.split("=", 1) for entry in options.corner)]
    modes = [entry.split("=", 1) for entry in options.mode]
    inputs = [options.top_netlist, options.tile_netlist, options.top_spef, options.tile_spef]
    inputs += [sdc for _, sdc in modes] + [lib for _, libs in corners for lib in libs]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {label}: missing input {' '.join(missing)}")
        return 1
    os.makedirs(options.work, exist_ok=True)
    clocks = "propagated clocks" if options.clock_tree else "ideal clocks"
    print(f"{label}: {options.top_netlist} with {options.tile_netlist} in every tile, {options.parasitics}, {clocks}")

    jobs = [(corner, libs, mode, sdc) for corner, libs in corners for mode, sdc in modes]
    with ThreadPoolExecutor(max_workers=options.sessions) as pool:
        outcomes = list(pool.map(lambda job: session(*job, options), jobs))

    failures = []
    print(f"  {'corner':6} {'mode':6} {'check':6} {'WNS ps':>9} {'TNS ps':>10} {'failing':>8}")
    for name, code, log, text in outcomes:
        annotation = re.search(r"^RESULT \S+ \S+ unannotated_loaded_drivers (\d+)$", text, re.M)
        results = RESULT.findall(text)
        if code != 0 or len(results) != 2 or not annotation:
            print(f"  {name}: the session {'timed out' if code is None else 'failed'}, see {log}")
            failures.append(f"{name} did not run")
            continue
        for corner, mode, check, wns, tns, failing in results:
            print(f"  {corner:6} {mode:6} {check:6} {float(wns):9.1f} {float(tns):10.1f} {int(failing):8d}")
            if float(wns) < 0:
                failures.append(f"{corner} {mode} {check} {float(wns):.1f} ps")
        if int(annotation.group(1)):
            print(f"  {name}: {annotation.group(1)} loaded nets have no parasitics, see {log}")
            failures.append(f"{name} parasitics")

    if failures:
        print(f"FAIL {label}: {', '.join(failures)} ({options.parasitics})")
        return 1
    print(f"PASS {label}: setup and hold met in every corner and mode ({options.parasitics})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
