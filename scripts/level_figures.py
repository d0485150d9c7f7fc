#!/usr/bin/env python3
"""Placed utilization, clock skew and insertion delay of every level."""

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# stages after the clock tree, latest first; an ECO's is taken only when named
TREE_STAGES = ("final", "route", "cts")


def stage_def(build, level, stage):
    name = f"{level}.def" if stage in ("final", "eco", "metal") else f"{level}.{stage}.def"
    return os.path.join(build, level, stage, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", action="append", required=True, help="NAME:LEFS:LIBS:SDC, lists split by commas")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tree-stage", action="append", default=[],
                        help="the stage after the clock tree to measure, such as final or eco, or LEVEL=STAGE")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    pending = []
    failures = []
    table = []
    for entry in options.level:
        level, lefs, libs, sdc = entry.split(":")
        lefs = lefs.split(",")
        libs = libs.split(",")
        figures = {}

        # utilization of the placed level
        runs = [("place", stage_def(options.build, level, "place"), False)]
        named = [stage.split("=", 1)[1] for stage in options.tree_stage if stage.startswith(f"{level}=")]
        plain = [stage for stage in options.tree_stage if "=" not in stage]
        if named or plain:
            tree = (named or plain)[-1]
        else:
            tree = next((stage for stage in TREE_STAGES if os.path.isfile(stage_def(options.build, level, stage))), None)
        if tree:
            runs.append((tree, stage_def(options.build, level, tree), True))
        for stage, def_file, with_tree in runs:
            missing = [path for path in [def_file, sdc] + lefs + libs if not os.path.isfile(path)]
            if missing:
                print(f"  {level}: missing {' '.join(missing)}")
                failures.append(f"{level} {stage} inputs")
                continue
            spef = os.path.join(options.build, level, stage, f"{level}.spef")
            environment = dict(os.environ, DESIGN=level, DEF=def_file, LEFS=" ".join(lefs), LIBS=" ".join(libs),
                               SDC=sdc, TREE="1" if with_tree else "0", SPEF=spef if os.path.isfile(spef) else "")
            log = os.path.join(options.work, f"{level}.{stage}.log")
            try:
                with open(log, "w") as handle:
                    code = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(SCRIPTS, "level_figures.tcl")],
                                          env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                          timeout=options.timeout).returncode
            except subprocess.TimeoutExpired:
                code = None
            with open(log) as handle:
                found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", handle.read(), re.M))
            if code != 0:
                print(f"  {level} {stage}: the measurement {'timed out' if code is None else 'failed'}, see {log}")
                failures.append(f"{level} {stage}")
                continue
            if stage == "place":
                figures["utilization_pct"] = found.get("utilization_pct")
            else:
                figures.update({name: value for name, value in found.items() if name != "utilization_pct"})
                figures["tree_stage"] = stage
                if environment["SPEF"] == "":
                    figures["parasitics"] = "placement estimates"

        if figures.get("utilization_pct") is None and f"{level} place" not in failures:
            failures.append(f"{level} utilization")
        utilization = figures.get("utilization_pct")
        print(f"  {level}: placed utilization {utilization + '%' if utilization else 'unknown'}")
        if not tree:
            print(f"  {level}: no tree yet")
            pending.append(level)
        else:
            for name in sorted(figures):
                if name.endswith(("_ps", "_sinks")):
                    print(f"  {level} ({figures['tree_stage']}, {figures.get('parasitics', 'extracted')}): {name} {figures[name]}")
            if not any(name.endswith("_registers_skew_ps") for name in figures):
                failures.append(f"{level} clock figures")
        table.append((level, figures))

    with open(os.path.join(options.work, "level_figures.txt"), "w") as handle:
        for level, figures in table:
            for name, value in sorted(figures.items()):
                handle.write(f"{level} {name} {value}\n")

    if failures:
        print(f"FAIL level_figures: {', '.join(failures)}")
        return 1
    if pending:
        print(f"FAIL level_figures: no tree yet at {', '.join(pending)}")
        return 1
    print(f"PASS level_figures: {', '.join(level for level, _ in table)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
