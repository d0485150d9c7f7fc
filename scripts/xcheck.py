#!/usr/bin/env python3
"""Four-state run of the hoiho_dfe RTL from unknown registers: no control output may be unknown after reset."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--file-list", required=True)
    parser.add_argument("--simulator", required=True, help="command line of the four-state run of the file list")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    label = f"xcheck hoiho_dfe ({options.rtl})"

    package = os.path.join(options.rtl, "dfe_pkg.sv")
    sources = [package] + sorted(glob.glob(os.path.join(options.rtl, "lib", "*.sv")))
    sources += sorted(glob.glob(os.path.join(options.rtl, "tile", "*.sv")))
    sources += sorted(glob.glob(os.path.join(options.rtl, "top", "*.sv")))
    sources += options.macro_model
    sources += [os.path.join(SCRIPTS, "cells", "clock_gate_latch.v"), os.path.join(SCRIPTS, "xcheck_bench.sv")]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing or len(sources) < 8:
        print(f"FAIL {label}: missing sources {' '.join(missing) or 'under ' + options.rtl}")
        return 1
    os.makedirs(os.path.dirname(options.file_list) or ".", exist_ok=True)
    with open(options.file_list, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in sources))

    log = os.path.splitext(options.file_list)[0] + ".log"
    try:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(options.simulator), stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL {label}: the run passed {options.timeout} s")
        return 1
    with open(log) as handle:
        text = handle.read()
    for line in re.findall(r"^.*unknown .*$", text, re.M)[:10]:
        print(f"  {line.strip()}")
    summary = re.search(r"^xcheck: .*$", text, re.M)
    if summary:
        print(f"  {summary.group()}")
    verdict = re.search(r"^XCHECK (PASS|FAIL)(?:: (.*))?$", text, re.M)
    if code != 0 or not verdict or verdict.group(1) != "PASS":
        reason = (verdict.group(2) or "failed") if verdict else "no verdict from the bench"
        print(f"FAIL {label}: {reason} (exit {code}), see {log}")
        return 1
    print(f"PASS {label}: smp_ready, dec_valid, cfg_ack and every tile's blk_free and dec_valid known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
