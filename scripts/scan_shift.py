#!/usr/bin/env python3
"""Scan shift simulation of a level's stitched netlist through every chain."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

import liberty
import netlist

WINDOW = 256


def evaluate(function, values):
    """Value of a Liberty function for the given pin values."""
    text = re.sub(r"[A-Za-z_]\w*", lambda match: str(int(values[match.group()])), function)
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(text, {"__builtins__": {}}))


class Stage:
    """How a chain passes through one master: input pin, output pin,
    clock cycles and whether it inverts."""

    def __init__(self, input_pin, output_pin, cycles, inverts):
        self.input_pin = input_pin
        self.output_pin = output_pin
        self.cycles = cycles
        self.inverts = inverts


def cell_stages(cell):
    """Chain stages of a kit cell keyed by output pin: a scan flop, a latch,
    a buffer or an inverter."""
    if cell.flop and {"SI", "SE"} <= set(cell.inputs):
        (state, state_bar), attributes = cell.flop
        stages = {}
        for output, function in cell.outputs.items():
            levels = []
            for bit in (0, 1):
                pins = {name: 0 for name in cell.inputs}
                pins.update(SE=1, SI=bit)
                next_state = evaluate(attributes["next_state"], pins)
                levels.append(evaluate(function, {state: next_state, state_bar: not next_state}))
            if levels[0] == levels[1]:
                raise ValueError(f"{cell.name}.{output} does not follow SI")
            stages[output] = Stage("SI", output, 1, levels[1] is False)
        return stages
    if cell.latch:
        (state, state_bar), attributes = cell.latch
        data = attributes["data_in"].strip()
        return {output: Stage(data, output, 0, function.strip() == state_bar)
                for output, function in cell.outputs.items()
                if function and function.strip() in (state, state_bar)}
    if len(cell.inputs) == 1 and len(cell.outputs) == 1 and not cell.flop:
        (input_pin,) = cell.inputs
        ((output, function),) = cell.outputs.items()
        levels = [evaluate(function, {input_pin: bit}) for bit in (0, 1)]
        if levels == [False, True]:
            return {output: Stage(input_pin, output, 0, False)}
        if levels == [True, False]:
            return {output: Stage(input_pin, output, 0, True)}
    return {}


def is_scan_flop(cell):
    return cell is not None and cell.flop is not None and {"SI", "SE"} <= set(cell.inputs)


class Chain:
    def __init__(self, index):
        self.index = index
        self.cycles = 0
        self.inverts = False
        self.flops = []
        self.elements = []
        self.latches = 0
        self.error = None


def clock_root(bit, drivers, cells):
    """Port that clocks a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        driver = drivers.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance = driver[0]
        cell = cells.get(instance.master)
        if cell is None:
            return None
        pin = "CLK" if cell.clock_gate else (cell.inputs[0] if len(cell.inputs) == 1 else None)
        if pin is None or len(instance.pins.get(pin, [])) != 1:
            return None
        bit = instance.pins[pin][0]
    return None


def trace_module(module, modules, cells, traced):
    """Trace every chain of a module back from its scan_out bits."""
    drivers = {}
    for bit in module.port_bits("input"):
        drivers[bit] = ("port", bit)
    for target, source in module.assigns:
        drivers[target] = ("assign", source)
    for instance in module.instances:
        if instance.master in modules:
            child = modules[instance.master]
            outputs = {name for name in child.port_order if child.directions[name] == "output"}
        elif instance.master in cells:
            outputs = set(cells[instance.master].outputs) | {
                name for name, direction in cells[instance.master].buses.items() if direction == "output"}
        else:
            raise ValueError(f"no Liberty cell or module for {instance.master} ({instance.name})")
        for pin, bits in instance.pins.items():
            if pin in outputs:
                for position, bit in enumerate(bits):
                    drivers[bit] = (instance, pin, position)

    stage_cache = {}
    chains = []
    scan_outs = module.bits("scan_out")
    for index in range(len(scan_outs)):
        chain = Chain(index)
        chains.append(chain)
        bit = f"scan_out[{index}]"
        for _ in range(1_000_000):
            driver = drivers.get(bit)
            if driver is None:
                chain.error = f"net {bit} has no driver"
                break
            if driver[0] == "port":
                if driver[1] != f"scan_in[{index}]":
                    chain.error = f"begins at port {driver[1]}, not scan_in[{index}]"
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance, pin, position = driver
            if instance.master in modules:
                child_chains = traced[instance.master]
                child_bits = modules[instance.master].bits(pin)
                child_index = int(re.search(r"\[(\d+)\]", child_bits[position]).group(1)) if pin == "scan_out" else None
                if child_index is None or child_chains[child_index].error:
                    chain.error = f"reaches {instance.name}.{pin}, not a working chain of {instance.master}"
                    break
                child = child_chains[child_index]
                chain.flops.append((instance.name, f"chain {child_index}"))
                clock = instance.pins.get("clk", [None])[0]
                chain.elements.append(("flop", instance.name, clock_root(clock, drivers, cells)))
                chain.cycles += child.cycles
                chain.inverts ^= child.inverts
                child_inputs = modules[instance.master].bits("scan_in")
                bit = instance.pins["scan_in"][child_inputs.index(f"scan_in[{child_index}]")]
                continue
            cell = cells[instance.master]
            if instance.master not in stage_cache:
                stage_cache[instance.master] = cell_stages(cell)
            stage = stage_cache[instance.master].get(pin)
            if stage is None:
                chain.error = f"reaches {instance.name} ({instance.master}.{pin}), which is not a chain element"
                break
            if stage.cycles:
                chain.flops.append((instance.name, instance.master))
            if cell.flop or cell.latch:
                clock = instance.pins.get("CLK", [None])[0]
                kind = "flop" if cell.flop else "latch"
                chain.elements.append((kind, instance.name, clock_root(clock, drivers, cells)))
            chain.cycles += stage.cycles
            chain.inverts ^= stage.inverts
            bits = instance.pins.get(stage.input_pin, [])
            if len(bits) != 1:
                chain.error = f"{instance.name}.{stage.input_pin} is not connected"
                break
            bit = bits[0]
        else:
            chain.error = "does not end, a loop"

        # Where the chain passes from one clock to another, a lockup latch
        # must stand between the two flops.
        previous = None
        latch_between = False
        for kind, name, clock in reversed(chain.elements):
            if clock is None and not chain.error:
                chain.error = f"{name} has no clock from a port"
            if kind == "latch":
                chain.latches += 1
                latch_between = True
                continue
            if previous and previous[1] != clock and not latch_between and not chain.error:
                chain.error = f"{previous[0]} ({previous[1]}) feeds {name} ({clock}) with no lockup latch"
            previous = (name, clock)
            latch_between = False

    # every scan flop and every lower-level chain on exactly one chain
    seen = {}
    for chain in chains:
        for name, kind in chain.flops:
            seen.setdefault((name, kind), []).append(chain.index)
    # Spare flops stay off the chains by plan; any other flop without scan fails.
    expected = []
    spares = []
    problems = []
    for instance in module.instances:
        cell = cells.get(instance.master)
        if instance.master in modules:
            expected += [(instance.name, f"chain {child_index}") for child_index in range(len(traced[instance.master]))]
        elif is_scan_flop(cell):
            expected.append((instance.name, instance.master))
        elif cell is not None and cell.flop is not None:
            if instance.name.startswith("spare_"):
                spares.append(instance.name)
            else:
                problems.append(f"{instance.name} ({instance.master}) is a flop without scan")
    problems += [f"{name} ({kind}) is on {len(seen.get((name, kind), []))} chains"
                 for name, kind in expected if len(seen.get((name, kind), [])) != 1]
    return chains, problems, spares


def write_bench(path, module, clocks, chain_count, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  logic [{chain_count - 1}:0] pattern [CYCLES];")
    connections = []
    others = []
    for name in module.port_order:
        direction = module.directions[name]
        width = ""
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            width = f"[{msb}:{lsb}] "
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        else:
            lines.append(f"  logic {width}{name};")
            if name not in clocks and name not in ("scan_en", "scan_in"):
                others.append(name)
        connections.append(f"    .{name}({name})")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // every clock in phase, 10 ns")
    lines.append("  initial begin")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("    forever begin")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = ~{clock};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // Functional inputs change at random, which shifting must ignore.")
    lines.append("  initial begin")
    lines.append('    $readmemh("pattern.hex", pattern);')
    lines.append("    scan_en = 1'b1;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      if (cycle > 0) begin")
    lines.append("        @(negedge clk);")
    lines.append('        $display("OUT %0d %h", cycle, scan_out);')
    lines.append("      end")
    lines.append("      scan_in = pattern[cycle];")
    for name in others:
        lines.append(f"      {name} = {{$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}};")
    lines.append("    end")
    lines.append("    @(negedge clk);")
    lines.append('    $display("OUT %0d %h", CYCLES, scan_out);')
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def measure(outputs, inputs, chain, cycles):
    """Delays d and polarities at which scan_out follows scan_in over the
    last WINDOW cycles."""
    found = []
    last = range(cycles + 1 - WINDOW, cycles + 1)
    observed = [(outputs[n] >> chain) & 1 for n in last]
    for delay in range(1, cycles + 1 - WINDOW + 1):
        expected = [(inputs[n - delay] >> chain) & 1 for n in last]
        if observed == expected:
            found.append((delay, False))
        elif observed == [1 - bit for bit in expected]:
            found.append((delay, True))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--own-models", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hier-block", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    label = f"scan_shift {options.top}"

    for path in options.netlist + options.lib + options.macro_model + [options.own_models]:
        if not os.path.isfile(path):
            print(f"FAIL {label}: missing input {path}")
            return 1
    print(f"{label}: netlists {' '.join(options.netlist)}")

    # The check works on copies, so that a layout run that rewrites a
    # netlist meanwhile cannot mix two versions.
    os.makedirs(options.work, exist_ok=True)
    copies = []
    for path in options.netlist:
        copy = os.path.join(options.work, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    options.netlist = copies
    modules = netlist.read(options.netlist)
    if options.top not in modules:
        print(f"FAIL {label}: no module {options.top} in the netlists")
        return 1
    masters = {instance.master for module in modules.values() for instance in module.instances}
    cells = liberty.read_cells(options.lib)
    macro_names = set()
    for path in options.macro_model:
        with open(path) as handle:
            macro_names |= set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    unknown = sorted(master for master in masters if master not in modules and master not in cells)
    if unknown:
        print(f"FAIL {label}: masters without a Liberty view: {' '.join(unknown)}")
        return 1

    # chains from the netlist, lowest level first
    order = []

    def visit(name):
        for instance in modules[name].instances:
            if instance.master in modules and instance.master not in order:
                visit(instance.master)
        if name not in order:
            order.append(name)
    visit(options.top)
    traced = {}
    failures = []
    for name in order:
        chains, problems, spares = trace_module(modules[name], modules, cells, traced)
        if spares:
            print(f"  {name}: {len(spares)} spare flops off the chains by plan: {' '.join(sorted(spares))}")
        traced[name] = chains
        for chain in chains:
            state = f"error: {chain.error}" if chain.error else \
                f"{chain.cycles} flops, {chain.latches} lockup latches, {'inverting' if chain.inverts else 'non-inverting'}"
            print(f"  {name} chain {chain.index}: {state}")
            if chain.error:
                failures.append(f"{name} chain {chain.index} trace")
        for problem in problems[:10]:
            print(f"  {name}: {problem}")
        if problems:
            print(f"  {name}: {len(problems)} flops or chains off their single chain")
            failures.append(f"{name} chain membership")
    top = modules[options.top]
    chains = traced[options.top]
    if not chains:
        print(f"FAIL {label}: no scan_out port")
        return 1
    for clock in options.clock + ["scan_en", "scan_in"]:
        if clock not in top.directions:
            print(f"FAIL {label}: no port {clock}")
            return 1

    # bench, models and pattern
    longest = max((chain.cycles for chain in chains if not chain.error), default=0)
    cycles = longest + WINDOW + 64
    generator = random.Random(options.seed)
    inputs = [generator.getrandbits(len(chains)) for _ in range(cycles)]
    with open(os.path.join(options.work, "pattern.hex"), "w") as handle:
        handle.write("".join(f"{value:x}\n" for value in inputs))
    write_bench(os.path.join(options.work, "bench.sv"), top, options.clock, len(chains), cycles)
    cell_masters = {master for master in masters if master not in modules and master not in macro_names}
    try:
        liberty.write_models(os.path.join(options.work, "cells.v"), cell_masters, cells, options.own_models)
    except ValueError as error:
        print(f"FAIL {label}: {error}")
        return 1

    # build and run; a lower level is built once for all its copies
    build = os.path.join(options.work, "obj")
    sources = [os.path.abspath(path) for path in
               [options.own_models, os.path.join(options.work, "cells.v")] + options.macro_model + options.netlist +
               [os.path.join(options.work, "bench.sv")]]
    hierarchy = []
    if options.hier_block:
        config = os.path.join(options.work, "hierarchy.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            handle.write("".join(f'hier_block -module "{name}"\n' for name in options.hier_block))
        hierarchy = ["--hierarchical", os.path.abspath(config)]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(options.threads), "--build-jobs", str(options.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1", "--Mdir", os.path.abspath(build), "-o", "scan_shift_bench"] + hierarchy + sources
    log = os.path.join(options.work, "verilator.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {label}: the build ran past {options.timeout} s")
        return 1
    if result.returncode != 0:
        print(f"FAIL {label}: the build failed, see {log}")
        return 1
    try:
        result = subprocess.run([os.path.join(os.path.abspath(build), "scan_shift_bench"),
                                 "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
                                cwd=options.work, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {label}: the simulation ran past {options.timeout} s")
        return 1
    with open(os.path.join(options.work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    outputs = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"OUT (\d+) ([0-9a-fA-F]+)", line.strip())
        if match:
            outputs[int(match.group(1))] = int(match.group(2), 16)
    if result.returncode != 0 or "DONE" not in result.stdout or len(outputs) != cycles:
        print(f"FAIL {label}: the simulation ended early (exit {result.returncode}, {len(outputs)} of {cycles} cycles)")
        return 1

    # scan_out against the pattern
    for chain in chains:
        found = measure(outputs, inputs, chain.index, cycles)
        seen = ", ".join(f"{delay} cycles {'inverted' if inverts else 'as shifted in'}" for delay, inverts in found)
        expected = None if chain.error else (chain.cycles, chain.inverts)
        ok = expected is not None and found == [expected]
        print(f"  simulation chain {chain.index}: scan_out follows scan_in after {seen or 'no delay'}"
              f"{'' if expected is None else f', netlist gives {chain.cycles}'}: {'pass' if ok else 'FAIL'}")
        if not ok:
            failures.append(f"chain {chain.index} simulation")

    flops = sum(chain.cycles for chain in chains)
    if failures:
        print(f"FAIL {label}: {', '.join(failures)}")
        return 1
    print(f"PASS {label}: {len(chains)} chains, {flops} flops, pattern of {cycles} bits through each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
