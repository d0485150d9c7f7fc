#!/usr/bin/env python3
"""Port arcs of the hoiho_dfe Liberty views against flat timing of both levels."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import liberty

CORNERS = ("slow", "typical", "fast")
LABEL = "liberty_arcs hoiho_dfe"
SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# A view's arc may differ from flat timing by BOUND_PS plus BOUND_PCT of the
# flat value. The two part where the view is itself a model: the tiles enter
# the top's view through their own Liberty tables, looked up at the slew that
# reaches each tile pin, and the view's tables are read between their index
# points. On the routed levels the largest gap was 0.9 ps, on scan_in hold
# into the tiles and on clock-to-output of dec_data, under half the bound at
# those arcs. A view written at another corner or from other parasitics
# misses by tens of picoseconds.
BOUND_PS = 2.0
BOUND_PCT = 0.5

TRANSITIONS = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD = "total_output_net_capacitance"
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
FLAT_LINE = re.compile(r"^(?:PORT (\S+) (input|output|inout)"
                       r"|LOAD (\S+) (-?[\d.]+)"
                       r"|ARC (\S+) (setup|hold|late|early|combinational) (rise|fall) (\S+) (-?[\d.]+) \S+"
                       r"|DONE)$")


class Unparsed(Exception):
    pass


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def interpolate(points, values, x):
    """Linear in one index, extrapolated past its ends, as a timer reads a table."""
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


class Table:
    def __init__(self, group, templates, where):
        name = group.args[0] if group.args else ""
        if name == "scalar":
            self.variables, self.indices = [], []
        elif name in templates:
            template = templates[name]
            self.variables = [template.attributes[key] for key in ("variable_1", "variable_2")
                              if key in template.attributes]
            self.indices = [numbers(group.lists.get(f"index_{n + 1}", template.lists.get(f"index_{n + 1}", "")))
                            for n in range(len(self.variables))]
        else:
            raise Unparsed(f"{where}: unknown template {name!r}")
        if "values" not in group.lists:
            raise Unparsed(f"{where}: no values")
        self.values = numbers(group.lists["values"])
        size = 1
        for index in self.indices:
            size *= len(index)
        if not self.values or len(self.values) != size or any(not index for index in self.indices):
            raise Unparsed(f"{where}: {len(self.values)} values for indices of {[len(i) for i in self.indices]}")
        for variable in self.variables:
            if variable not in TRANSITIONS and variable != LOAD:
                raise Unparsed(f"{where}: unknown table variable {variable}")

    def at(self, load):
        """Value at ideal transitions and the given load."""
        point = [load if variable == LOAD else 0.0 for variable in self.variables]
        if not point:
            return self.values[0]
        if len(point) == 1:
            return interpolate(self.indices[0], self.values, point[0])
        columns = len(self.indices[1])
        rows = [interpolate(self.indices[1], self.values[row * columns:(row + 1) * columns], point[1])
                for row in range(len(self.indices[0]))]
        return interpolate(self.indices[0], rows, point[0])


def read_view(path):
    """Ports and port arcs of the hoiho_dfe cell of a Liberty view. Arcs are
    keyed by port, kind (setup, hold, late, early), edge and clock."""
    root = liberty.parse(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unparsed(f"{len(libraries)} libraries")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template") if group.args}
    cells = [cell for cell in library.find("cell") if cell.args == ["hoiho_dfe"]]
    if len(cells) != 1:
        raise Unparsed("no cell hoiho_dfe")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")
    ports = {}
    clocks = set()
    own_load = {}
    for pin in pins:
        for name in pin.args:
            ports[name] = pin.attributes.get("direction")
            if pin.attributes.get("clock") == "true":
                clocks.add(name)
            for edge in ("rise", "fall"):
                own_load[(name, edge)] = float(pin.attributes.get(f"{edge}_capacitance",
                                                                  pin.attributes.get("capacitance", "0")))

    arcs = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            where = f"{name} {kind} {related}"
            if name in clocks:
                if kind not in CLOCK_TYPES:
                    raise Unparsed(f"{where}: arc of a clock pin")
                continue
            if related not in clocks:
                raise Unparsed(f"{where}: related pin is no clock")
            if set(timing.attributes) - {"timing_type", "related_pin", "sdf_cond", "timing_sense"}:
                raise Unparsed(f"{where}: conditions {sorted(timing.attributes)}")
            if kind in CHECK_TYPES and ports[name] == "input" and "sdf_cond" not in timing.attributes:
                arc = CHECK_TYPES[kind]
            elif kind == "rising_edge" and ports[name] == "output":
                condition = timing.attributes.get("sdf_cond")
                if condition not in (None, "1'b1"):
                    raise Unparsed(f"{where}: sdf_cond {condition}")
                arc = "early" if condition else "late"
            else:
                raise Unparsed(where)
            for table in timing.children:
                if table.kind in ("rise_transition", "fall_transition"):
                    continue
                if table.kind not in TABLES or (arc in ("setup", "hold")) != table.kind.endswith("constraint"):
                    raise Unparsed(f"{where}: table {table.kind}")
                key = (name, arc, TABLES[table.kind], related)
                if key in arcs:
                    raise Unparsed(f"{where}: second {arc} {table.kind}")
                arcs[key] = Table(table, templates, f"{where} {table.kind}")
    return ports, clocks, own_load, arcs


def read_flat(path):
    ports, loads, arcs = {}, {}, {}
    done = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = FLAT_LINE.match(line.rstrip("\n"))
            if not match:
                raise Unparsed(f"{path}:{number}: {line.strip()[:80]}")
            if match.group(1):
                ports[match.group(1)] = match.group(2)
            elif match.group(3):
                loads[match.group(3)] = float(match.group(4))
            elif match.group(5):
                key = (match.group(5), match.group(6), match.group(7), match.group(8))
                if key in arcs:
                    raise Unparsed(f"{path}:{number}: second arc {' '.join(key)}")
                arcs[key] = float(match.group(9))
            else:
                done = True
    if not done:
        raise Unparsed(f"{path}: cut off before DONE")
    return ports, loads, arcs


def run_flat(corner, libs, options):
    work = os.path.join(options.work, corner)
    os.makedirs(work, exist_ok=True)
    arcs = os.path.join(work, "arcs.txt")
    if os.path.exists(arcs):
        os.remove(arcs)
    environment = dict(os.environ, LIBS=" ".join(libs), TOP_NETLIST=options.top_netlist,
                       TILE_NETLIST=options.tile_netlist, TOP_SPEF=options.top_spef,
                       TILE_SPEF=options.tile_spef, SDC=options.sdc, WORK=work, ARCS=arcs)
    log = os.path.join(work, "flat.log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(options.timer) + [os.path.join(SCRIPTS, "liberty_arcs.tcl")],
                                  env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, arcs, log, time.monotonic() - start


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def bound(flat):
    return BOUND_PS + BOUND_PCT / 100 * abs(flat)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", action="append", default=[], help="CORNER=LIBERTY")
    parser.add_argument("--corner", action="append", default=[], help="CORNER=LIB,LIB,... for flat timing")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    views = dict(entry.split("=", 1) for entry in options.view)
    corners = {name: libs.split(",") for name, libs in (entry.split("=", 1) for entry in options.corner)}
    missing_corners = [corner for corner in CORNERS if corner not in views or corner not in corners]
    if missing_corners:
        print(f"FAIL {LABEL}: missing corner {' '.join(missing_corners)}")
        return 1
    inputs = [options.top_netlist, options.tile_netlist, options.top_spef, options.tile_spef, options.sdc]
    inputs += [views[corner] for corner in CORNERS] + [lib for corner in CORNERS for lib in corners[corner]]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {LABEL}: missing input {' '.join(missing)}")
        return 1
    os.makedirs(options.work, exist_ok=True)
    print(f"{LABEL}: views {' '.join(views[corner] for corner in CORNERS)}")
    print(f"  flat: {options.top_netlist} with {options.tile_netlist} in every tile, "
          f"{options.top_spef} and {options.tile_spef}")
    print(f"  bound: {BOUND_PS:.1f} ps + {BOUND_PCT:.1f}% of the flat value")

    failures = []
    rows = []
    late = {}
    for corner in CORNERS:
        try:
            view_ports, clocks, own_load, model = read_view(views[corner])
        except (Unparsed, ValueError, KeyError, IndexError) as error:
            failures.append(f"{corner} view unparsed arc ({error})")
            continue
        code, arcs_path, log, seconds = run_flat(corner, corners[corner], options)
        print(f"  {corner}: flat timing {'timed out' if code is None else f'exit {code}'} in {seconds:.0f} s, see {log}")
        if code != 0:
            failures.append(f"{corner} flat timing did not run")
            continue
        try:
            flat_ports, loads, flat = read_flat(arcs_path)
        except (Unparsed, OSError) as error:
            failures.append(f"{corner} flat timing unparsed ({error})")
            continue

        alone = sorted(set(view_ports) ^ set(flat_ports))
        if alone:
            failures.append(f"{corner} ports without counterpart {' '.join(alone[:8])}")
        turned = sorted(port for port in set(view_ports) & set(flat_ports) if view_ports[port] != flat_ports[port])
        if turned:
            failures.append(f"{corner} ports of other direction {' '.join(turned[:8])}")
        only_view = sorted(set(model) - set(flat))
        only_flat = sorted(set(flat) - set(model))
        for key in only_view[:5]:
            print(f"  {corner}: {' '.join(key)} is in the view only")
        for key in only_flat[:5]:
            print(f"  {corner}: {' '.join(key)} is in flat timing only")
        if only_view or only_flat:
            failures.append(f"{corner} {len(only_view)} arcs in the view only, {len(only_flat)} in flat timing only")
        data_ports = [port for port in view_ports if port not in clocks]
        unused = sorted(port for port in data_ports if not any(key[0] == port for key in set(model) | set(flat)))
        if unused:
            print(f"  {corner}: no arc in the view nor a path in flat timing: {' '.join(unused)}")

        groups = {}
        for key in sorted(set(model) & set(flat)):
            port, arc, edge, clock = key
            if arc in ("late", "early") and port not in loads:
                failures.append(f"{corner} no load for {port}")
                continue
            # An output's own capacitance in the view is that of its net inside
            # the block, which a timer adds to the port's load, so the table is
            # read at their sum (25.7 fF, not 10 fF, for scan_out[10]).
            value = model[key].at(loads.get(port, 0.0) + own_load[(port, edge)])
            delta = value - flat[key]
            over = abs(delta) > bound(flat[key])
            if over:
                failures.append(f"{corner} {port} {arc} {edge} view {value:.1f} ps, flat {flat[key]:.1f} ps")
            if arc == "late":
                late[(corner, port, edge, clock)] = value
            entry = groups.setdefault((group_of(port), arc), {"count": 0, "view": [], "flat": [], "worst": None})
            entry["count"] += 1
            entry["view"].append(value)
            entry["flat"].append(flat[key])
            ratio = abs(delta) / bound(flat[key])
            if entry["worst"] is None or ratio > entry["worst"][0]:
                entry["worst"] = (ratio, delta, bound(flat[key]), over)
        for (group, arc), entry in sorted(groups.items()):
            pick = min if arc == "early" else max
            rows.append((corner, group, arc, entry["count"], pick(entry["view"]), pick(entry["flat"]), *entry["worst"][1:]))

    print(f"  {'corner':8} {'ports':10} {'arc':6} {'arcs':>5} {'view ps':>9} {'flat ps':>9} {'worst d ps':>10} "
          f"{'bound ps':>9}")
    for corner, group, arc, count, view, flat, delta, limit, over in rows:
        print(f"  {corner:8} {group:10} {arc:6} {count:5d} {view:9.1f} {flat:9.1f} {delta:10.2f} {limit:9.2f}"
              f"{'  over' if over else ''}")

    # The fast view must not carry the slow corner's clock-to-output.
    pairs = [(key, value, late.get(("slow",) + key[1:])) for key, value in late.items() if key[0] == "fast"]
    slower = [key for key, value, slow in pairs if slow is not None and value >= slow]
    if pairs and not slower:
        print(f"  fast clock-to-output below slow on all {len(pairs)} late arcs")
    for key in slower[:5]:
        failures.append(f"fast {' '.join(key[1:])} clock-to-output not below slow")

    if failures:
        shown = "; ".join(failures[:6]) + (f"; {len(failures) - 6} more" if len(failures) > 6 else "")
        print(f"FAIL {LABEL}: {shown}")
        return 1
    print(f"PASS {LABEL}: every port arc of the three views is within the bound of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
