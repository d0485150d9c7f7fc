#!/usr/bin/env python3
"""Idle against full-load standard-cell power of hoiho_dfe, from the testbench's workload run on the netlists."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import liberty
import netlist

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SAIF_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DUT_SCOPE = "TOP/hoiho_dfe_tb/dut"
SAIF_NAME = re.compile(r"[A-Za-z_][\w$\[\].\\]*")
FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")


def run(command, log, timeout, cwd=None):
    """Run a command into a log; the exit code, or None on a time-out."""
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        return None


def bench_figures(log):
    with open(log) as handle:
        text = handle.read()
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}
    return figures, "BENCH PASS" in text, text


def window_saif(window_path, probe_path, duration, out_path, scope):
    """Window SAIF with the toggles of the probe taken off, the times made
    relative to the window, and only the design under the given scope kept.
    Brackets in instance names are escaped, as the netlist's names have them."""
    with open(window_path) as handle:
        window_lines = handle.read().splitlines()
    with open(probe_path) as handle:
        probe_lines = handle.read().splitlines()
    if len(window_lines) != len(probe_lines):
        raise ValueError(f"{window_path} and {probe_path} differ in length")
    outer = scope.split("/")
    nets = 0
    stack = []
    path = []
    output = []
    for line, probe in zip(window_lines, probe_lines):
        text = line.strip()
        inside = path[:len(outer)] == outer and all(SAIF_NAME.fullmatch(name) for name in path[len(outer):])
        kept = inside or path == outer[:len(path)]
        if text.startswith("(DURATION"):
            output.append(f"(DURATION {duration})")
            continue
        if text.startswith("(INSTANCE "):
            stack.append("INSTANCE")
            name = text.split(None, 1)[1]
            path.append(name)
            if path == outer[:len(path)] or (inside and SAIF_NAME.fullmatch(name)):
                escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
                output.append(line.replace(name, escaped))
            continue
        if text in ("(NET", "(SAIFILE"):
            stack.append(text[1:])
            if inside or text == "(SAIFILE":
                output.append(line)
            continue
        if text == ")":
            if not stack:
                raise ValueError(f"{window_path}: unbalanced scopes")
            kind = stack.pop()
            if kind == "INSTANCE":
                path.pop()
            if kind == "SAIFILE" or (kind == "NET" and inside) or (kind == "INSTANCE" and kept):
                output.append(line)
            continue
        match = SAIF_LINE.match(line)
        if not match:
            if probe != line:
                raise ValueError(f"{window_path} and {probe_path} differ: {line!r}")
            if len(stack) <= 1:
                output.append(line)
            continue
        if not inside:
            continue
        probe_match = SAIF_LINE.match(probe)
        if not probe_match or probe_match.group(2) != match.group(2):
            raise ValueError(f"{window_path} and {probe_path} differ at {match.group(2)}")
        high = int(match.group(4))
        toggles = int(match.group(8)) - int(probe_match.group(8))
        if toggles < 0 or high > duration:
            raise ValueError(f"{match.group(2)}: {toggles} toggles and {high} high in a window of {duration}")
        output.append(f"{match.group(1)}({match.group(2)} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
        nets += 1
    if stack:
        raise ValueError(f"{window_path}: {len(stack)} scopes are not closed")
    with open(out_path, "w") as handle:
        handle.write("\n".join(output) + "\n")
    return nets


def activity(options):
    """Windows of the workload run on the netlists, each as a SAIF file."""
    label = "idle_power hoiho_dfe activity"
    inputs = [options.bench_files, options.top_netlist, options.tile_netlist, options.own_models]
    for path in inputs + options.lib + options.macro_model:
        if not os.path.isfile(path):
            print(f"FAIL {label}: missing input {path}")
            return 1
    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)

    # copies of the netlists, so that both runs and the power report see one version
    top_netlist = os.path.join(work, "hoiho_dfe.v")
    tile_netlist = os.path.join(work, "dfe_tile.v")
    shutil.copyfile(options.top_netlist, top_netlist)
    shutil.copyfile(options.tile_netlist, tile_netlist)

    # The testbench's own sources, with the netlists and cell models in place
    # of the RTL and of its clock gate model.
    with open(options.bench_files) as handle:
        listed = [line.split("//")[0].strip() for line in handle]
    macro_paths = {os.path.abspath(path) for path in options.macro_model}
    bench_sources = [os.path.abspath(path) for path in listed
                     if path.startswith("tb/") and not path.startswith("tb/cells/") and os.path.abspath(path) not in macro_paths]
    if not any(path.endswith("hoiho_dfe_tb.sv") for path in bench_sources):
        print(f"FAIL {label}: {options.bench_files} lists no hoiho_dfe_tb.sv")
        return 1
    modules = netlist.read([top_netlist, tile_netlist])
    masters = {instance.master for module in modules.values() for instance in module.instances}
    cells = liberty.read_cells(options.lib)
    macro_names = set()
    for path in options.macro_model:
        with open(path) as handle:
            macro_names |= set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    cell_masters = {master for master in masters if master not in modules and master not in macro_names}
    missing = sorted(master for master in cell_masters if master not in cells)
    if missing:
        print(f"FAIL {label}: masters without a Liberty view: {' '.join(missing)}")
        return 1
    models = os.path.join(work, "cells.v")
    liberty.write_models(models, cell_masters, cells, options.own_models)

    sources = [os.path.abspath(options.own_models), models] + [os.path.abspath(path) for path in options.macro_model]
    sources += [tile_netlist, top_netlist] + bench_sources
    build = os.path.join(work, "obj")
    hierarchy = []
    if options.hier_block:
        config = os.path.join(work, "hierarchy.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            handle.write("".join(f'hier_block -module "{name}"\n' for name in options.hier_block))
        hierarchy = ["--hierarchical", config]
    # Tracing the testbench's forked clock processes stops the simulator
    # builder with an internal error unless its gate optimization is off.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore", "-fno-gate",
               "--prefix", "Vbench", "--top-module", "hoiho_dfe_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(options.threads), "--build-jobs", str(options.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1",
               "--Mdir", build, "-o", "power_sim"] + hierarchy + sources + [os.path.join(SCRIPTS, "power_harness.cpp")]
    code = run(command, os.path.join(work, "verilator.log"), options.timeout)
    if code != 0:
        print(f"FAIL {label}: the netlist build {'timed out' if code is None else 'failed'}, see {work}/verilator.log")
        return 1
    simulator = [os.path.join(build, "power_sim"), f"+test={options.test}", "+verilator+rand+reset+2", "+verilator+seed+1"]

    # first run: the windows that the testbench marks
    first_log = os.path.join(work, "run_windows.log")
    code = run(simulator, first_log, options.timeout)
    figures, passed, _ = bench_figures(first_log)
    if code is None or not passed or any(name not in figures for name in FIGURES):
        print(f"FAIL {label}: the {options.test} run on the netlists {'timed out' if code is None else 'did not pass'}"
              f" or marked no windows, see {first_log}")
        return 1
    windows = {"load": (figures["load_start_ns"], figures["load_end_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    for name, (start, end) in windows.items():
        print(f"  {name} window {start} to {end} ns")
        if end <= start:
            print(f"FAIL {label}: empty {name} window")
            return 1

    # second run: the same run with the activity of each window
    second_log = os.path.join(work, "run_activity.log")
    arguments = [f"+saif_window={os.path.join(work, name)}:{start}:{end}" for name, (start, end) in windows.items()]
    code = run(simulator + arguments, second_log, options.timeout)
    second_figures, passed, text = bench_figures(second_log)
    if code is None or not passed or any(second_figures.get(name) != figures[name] for name in FIGURES):
        print(f"FAIL {label}: the second run differs from the first or did not pass, see {second_log}")
        return 1
    for name in windows:
        match = re.search(rf"^SAIF {re.escape(os.path.join(work, name))} (\d+) (\d+) (\S+)$", text, re.M)
        if not match:
            print(f"FAIL {label}: no activity was written for the {name} window")
            return 1
        duration = int(match.group(2)) - int(match.group(1))
        try:
            nets = window_saif(os.path.join(work, f"{name}.saif"), os.path.join(work, f"{name}.probe.saif"),
                               duration, os.path.join(work, f"{name}.window.saif"), DUT_SCOPE)
        except ValueError as error:
            print(f"FAIL {label}: {error}")
            return 1
        print(f"  {name} activity: {nets} nets over {duration / float(match.group(3)):.0f} ns")
    print(f"PASS {label}: both windows written to {work}")
    return 0


def power(options):
    """Standard-cell power of both windows and their ratio."""
    label = "idle_power hoiho_dfe"
    inputs = [options.top_netlist, options.tile_netlist, options.top_spef, options.tile_spef, options.sdc,
              options.load_saif, options.idle_saif]
    for path in inputs + options.lib:
        if not os.path.isfile(path):
            print(f"FAIL {label}: missing input {path}")
            return 1
    os.makedirs(options.work, exist_ok=True)
    saifs = {"load": options.load_saif, "idle": options.idle_saif}
    print(f"{label}: {options.top_netlist} with {options.tile_netlist} in every tile, {options.parasitics}")

    # one session for each window, side by side
    def report(name):
        environment = dict(os.environ, LIBS=" ".join(options.lib), TILE_NETLIST=options.tile_netlist,
                           TOP_NETLIST=options.top_netlist, TILE_SPEF=options.tile_spef, TOP_SPEF=options.top_spef,
                           SDC=options.sdc, SCOPE=options.scope, SAIFS=f"{name} {saifs[name]}",
                           CLOCK_TREE="1" if options.clock_tree else "0")
        log = os.path.join(options.work, f"power_{name}.log")
        try:
            with open(log, "w") as handle:
                code = subprocess.run(["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "idle_power.tcl")],
                                      env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
        with open(log) as handle:
            return name, code, log, handle.read()

    with ThreadPoolExecutor(max_workers=2) as pool:
        reports = list(pool.map(report, saifs))

    cell_power = {}
    for name, code, log, text in reports:
        body = re.search(rf"^BEGIN {name}$(.*?)^END {name}$", text, re.M | re.S)
        annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
        try:
            groups = json.loads(body.group(1))
        except (AttributeError, ValueError):
            groups = None
        if code != 0 or groups is None or not annotated or not unannotated:
            print(f"FAIL {label}: the power report of the {name} window {'timed out' if code is None else 'failed'},"
                  f" see {log}")
            return 1
        annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
        total_power = float(groups["Total"]["total"])
        macro_power = float(groups["Macro"]["total"]) + float(groups.get("Pad", {}).get("total", 0.0))
        cell_power[name] = total_power - macro_power
        print(f"  {name}: standard cells {1e3 * cell_power[name]:.3f} mW (total {1e3 * total_power:.3f} mW,"
              f" macros {1e3 * macro_power:.3f} mW), activity on {annotated} pins, {unannotated} without")
        if unannotated > 0.01 * (annotated + unannotated):
            print(f"FAIL {label}: more than 1% of the pins have no activity from the {name} window")
            return 1
    if cell_power["load"] <= 0:
        print(f"FAIL {label}: no full-load power")
        return 1

    ratio = 100.0 * cell_power["idle"] / cell_power["load"]
    state = "PASS" if ratio <= options.limit_pct else "FAIL"
    print(f"{state} {label}: idle at {ratio:.1f}% of full-load standard-cell power, limit {options.limit_pct:.0f}%"
          f" ({options.parasitics})")
    return 0 if state == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("activity")
    first.add_argument("--bench-files", required=True)
    first.add_argument("--test", default="workload")
    first.add_argument("--own-models", required=True)
    first.add_argument("--macro-model", action="append", default=[])
    first.add_argument("--threads", type=int, default=4)
    first.add_argument("--hier-block", action="append", default=[])
    second = steps.add_parser("power")
    second.add_argument("--top-spef", required=True)
    second.add_argument("--tile-spef", required=True)
    second.add_argument("--sdc", required=True)
    second.add_argument("--load-saif", required=True)
    second.add_argument("--idle-saif", required=True)
    second.add_argument("--scope", default=DUT_SCOPE)
    second.add_argument("--parasitics", required=True)
    second.add_argument("--clock-tree", action="store_true")
    second.add_argument("--limit-pct", type=float, required=True)
    for step in (first, second):
        step.add_argument("--top-netlist", required=True)
        step.add_argument("--tile-netlist", required=True)
        step.add_argument("--lib", action="append", required=True)
        step.add_argument("--work", required=True)
        step.add_argument("--timeout", type=int, default=5400)
    options = parser.parse_args()
    return activity(options) if options.step == "activity" else power(options)


if __name__ == "__main__":
    sys.exit(main())
