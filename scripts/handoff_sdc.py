#!/usr/bin/env python3
"""The hand-off SDC files, read alone, against the sign-off's SDC at every corner."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = ("slow", "typical", "fast")
LABEL = "handoff_sdc"
SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# The top's netlist instantiates the tile, which the top's sessions read as
# the tile's own hand-off views.
HARDENED = {"hoiho_dfe": ["dfe_tile"]}

# The same constraints on the same netlist and parasitics give the same
# slacks, so a port's slack may differ from that under the sign-off's SDC only
# by the rounding of the written values, which carry four decimals of a ps.
BOUND_PS = 0.1

SESSIONS = {"handoff": "hand-off", "signoff": "sign-off's"}

RESULT_LINE = re.compile(r"^(?:ERROR (.*)|WARNING (.*)|FINDING (.*)|UNCONSTRAINED (\S+)"
                         r"|PORT (\S+) (input|output|inout) (\S+) (\S+)|DONE)$")
DELAY = re.compile(r"^set_(input|output)_delay\b")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
SIGNOFF_PROCEDURES = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")


class Unparsed(Exception):
    pass


def commands(path):
    """The file's commands, continuation lines joined and comments left out."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line.strip()) for line in text.split("\n")
            if line.strip() and not line.strip().startswith("#")]


def standing_alone(lines):
    """What keeps the file from being read without the sign-off's procedures."""
    faults = []
    for line in lines:
        if line.split()[0] == "source":
            faults.append(f"sources {line.split()[-1]}")
        called = SIGNOFF_PROCEDURES.search(line)
        if called:
            faults.append(f"calls {called.group(1)}")
    delays = [line for line in lines if DELAY.match(line)]
    unreferenced = [line for line in delays if not REFERENCE.search(line)]
    if not delays:
        faults.append("no port delay")
    elif unreferenced:
        faults.append(f"{len(unreferenced)} of {len(delays)} port delays without -reference_pin")
    return faults


def read_results(path):
    found = {"errors": [], "warnings": [], "findings": [], "unconstrained": [], "ports": {}}
    done = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = RESULT_LINE.match(line)
            if not match or done:
                raise Unparsed(f"{path}: {line[:80]!r}")
            error, warning, finding, unconstrained, port, direction, setup, hold = match.groups()
            if error is not None:
                found["errors"].append(error)
            elif warning is not None:
                found["warnings"].append(warning)
            elif finding is not None:
                found["findings"].append(finding)
            elif unconstrained is not None:
                found["unconstrained"].append(unconstrained)
            elif port is not None:
                found["ports"][port] = (direction, *(None if value == "none" else float(value)
                                                     for value in (setup, hold)))
            else:
                done = True
    if not done and not found["errors"]:
        raise Unparsed(f"{path}: cut off before DONE")
    return found


def level_files(level, corner, handoff):
    """The hand-off netlist, parasitics and the views of the blocks inside."""
    blocks = HARDENED.get(level, [])
    return {"netlist": os.path.join(handoff, level, f"{level}.v"),
            "spef": os.path.join(handoff, level, f"{level}_{corner}.spef"),
            "lefs": [os.path.join(handoff, block, f"{block}.lef") for block in blocks],
            "libs": [os.path.join(handoff, block, f"{block}_{corner}.lib") for block in blocks]}


def run_session(name, level, mode, corner, sdc, options):
    work = os.path.join(options.work, f"{level}.{mode}", corner, name)
    os.makedirs(work, exist_ok=True)
    results = os.path.join(work, "results.txt")
    written = os.path.join(work, "written.sdc")
    for stale in (results, written):
        if os.path.exists(stale):
            os.remove(stale)
    files = level_files(level, corner, options.handoff)
    memory_lib, memory_lef = options.memory[level]
    environment = dict(os.environ, LEFS=" ".join(options.lef + [memory_lef] + files["lefs"]),
                       LIBS=" ".join(options.corners[corner] + [memory_lib] + files["libs"]),
                       DESIGN=level, NETLIST=files["netlist"], SPEF=files["spef"], SDC=sdc,
                       SIGNOFF="1" if name == "signoff" else "0", WORK=work, RESULTS=results, WRITTEN=written)
    log = os.path.join(work, "session.log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(options.timer) + [os.path.join(SCRIPTS, "handoff_sdc.tcl")],
                                  env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, results, written, log, time.monotonic() - start


def compare(where, ours, theirs, ours_written, theirs_written):
    """Failures, the ports compared and the largest difference as (ps, port and check)."""
    failures = []
    for kind, label in (("warnings", "warning"), ("findings", "check_setup finding"),
                        ("unconstrained", "unconstrained endpoint")):
        for session, found in (("hand-off", ours), ("sign-off's", theirs)):
            count = len(found[kind])
            if count:
                failures.append(f"{where} {session} SDC: {count} {label}{'s' if count > 1 else ''}, "
                                f"first {found[kind][0]}")

    # Both sessions write back what they hold, which must agree line by line,
    # reference pins included.
    written = collections.Counter(line for line in ours_written if not line.startswith("current_design"))
    expected = collections.Counter(line for line in theirs_written if not line.startswith("current_design"))
    if written != expected:
        lost = sorted((expected - written).elements())
        extra = sorted((written - expected).elements())
        failures.append(f"{where}: {len(lost)} constraints of the sign-off's SDC missing, {len(extra)} others, "
                        f"such as {(lost or extra)[0][:120]}")

    if set(ours["ports"]) != set(theirs["ports"]):
        failures.append(f"{where}: the sessions see other ports")
    compared = 0
    largest = (0.0, "none")
    for port in sorted(set(ours["ports"]) & set(theirs["ports"])):
        counted = False
        for side, mine, signed in zip(("setup", "hold"), ours["ports"][port][1:], theirs["ports"][port][1:]):
            if mine is None and signed is None:
                continue
            if mine is None or signed is None:
                failures.append(f"{where} {port} {side}: slack {mine} under the hand-off SDC, {signed} under the sign-off's")
                continue
            counted = True
            difference = mine - signed
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{port} {side}")
            if abs(difference) > BOUND_PS:
                failures.append(f"{where} {port} {side}: {mine:.4f} ps, {signed:.4f} ps under the sign-off's SDC")
        compared += counted
    if not compared:
        failures.append(f"{where}: no port slack to compare")
    return failures, compared, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", required=True,
                        help="LEVEL.MODE, or LEVEL.MODE=SDC to read that file at every corner in place of the hand-off's")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--constraints", default="constraints", help="folder of the sign-off's SDC files")
    parser.add_argument("--grade", default="", help="speed grade whose SDC files (LEVEL_GRADE.MODE.sdc) to compare with")
    parser.add_argument("--corner", action="append", default=[], help="CORNER=LIB,LIB,... of the kit")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the kit")
    parser.add_argument("--memory", action="append", default=[], help="LEVEL=LIB,LEF of the level's memory")
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    grade = f"_{options.grade}" if options.grade else ""
    options.corners = {name: libs.split(",") for name, libs in (entry.split("=", 1) for entry in options.corner)}
    options.memory = {level: views.split(",") for level, views in (entry.split("=", 1) for entry in options.memory)}
    cases = []
    for entry in options.case:
        name, _, sdc = entry.partition("=")
        level, _, mode = name.partition(".")
        files = {corner: sdc or os.path.join(options.handoff, level, f"{level}_{corner}.{mode}.sdc")
                 for corner in CORNERS}
        cases.append((level, mode, files))

    missing_corners = [corner for corner in CORNERS if corner not in options.corners]
    without_memory = sorted(set(level for level, _, _ in cases if len(options.memory.get(level, [])) != 2))
    if missing_corners or without_memory:
        print(f"FAIL {LABEL}: no kit Liberty for {' '.join(missing_corners) or '-'}, "
              f"no memory views for {' '.join(without_memory) or '-'}")
        return 1
    inputs = options.lef + [lib for corner in CORNERS for lib in options.corners[corner]]
    for level, mode, files in cases:
        inputs += options.memory[level] + list(files.values())
        inputs.append(os.path.join(options.constraints, f"{level}{grade}.{mode}.sdc"))
        for corner in CORNERS:
            found = level_files(level, corner, options.handoff)
            inputs += [found["netlist"], found["spef"]] + found["lefs"] + found["libs"]
    missing = sorted(set(path for path in inputs if not os.path.isfile(path)))
    if missing:
        print(f"FAIL {LABEL}: missing input {' '.join(missing)}")
        return 1
    os.makedirs(options.work, exist_ok=True)
    print(f"{LABEL}: {', '.join(f'{level} {mode}' for level, mode, _ in cases)} at {', '.join(CORNERS)}, "
          f"from {options.handoff}")
    print(f"  against {options.constraints}/LEVEL{grade}.MODE.sdc with the sign-off's procedures, one corner a session")
    print(f"  bound: {BOUND_PS:.1f} ps on every port's setup and hold slack")

    failures = []
    rows = []
    for level, mode, files in cases:
        for corner in CORNERS:
            where = f"{level} {mode} {corner}"
            lines = commands(files[corner])
            failures += [f"{where}: {fault}" for fault in standing_alone(lines)]
            sessions = {}
            for name, sdc in (("handoff", files[corner]),
                              ("signoff", os.path.join(options.constraints, f"{level}{grade}.{mode}.sdc"))):
                code, results, written, log, seconds = run_session(name, level, mode, corner, sdc, options)
                print(f"  {where} {name}: {'timed out' if code is None else f'exit {code}'} in {seconds:.0f} s, "
                      f"see {log}")
                try:
                    found = read_results(results)
                except (Unparsed, OSError) as error:
                    failures.append(f"{where} {name} session unparsed ({error})")
                    break
                if found["errors"]:
                    failures.append(f"{where}: the {SESSIONS[name]} SDC did not read ({found['errors'][0]})")
                    break
                if code != 0 or not os.path.isfile(written):
                    failures.append(f"{where} {name} session did not run")
                    break
                sessions[name] = (found, commands(written))
            if len(sessions) < 2:
                continue
            (ours, ours_written), (theirs, theirs_written) = sessions["handoff"], sessions["signoff"]
            faults, compared, largest = compare(where, ours, theirs, ours_written, theirs_written)
            failures += faults
            pins = sorted(set(REFERENCE.findall(" ".join(lines))))
            rows.append((level, mode, corner, compared, largest, pins))

    total = sum(row[3] for row in rows)
    print(f"  {'level':10} {'mode':6} {'corner':8} {'ports':>5} {'largest ps':>10}  reference pins")
    for level, mode, corner, compared, largest, pins in rows:
        print(f"  {level:10} {mode:6} {corner:8} {compared:5d} {largest[0]:10.4f}  {' '.join(pins)}")
    if rows:
        worst = max(rows, key=lambda row: abs(row[4][0]))
        at = f"{' '.join(worst[:3])} {worst[4][1]}" if worst[4][0] else "every port equal"
        print(f"  {total} ports compared in {len(rows)} pairs of sessions, largest difference "
              f"{worst[4][0]:+.4f} ps ({at})")

    if failures:
        shown = "; ".join(failures[:6]) + (f"; {len(failures) - 6} more" if len(failures) > 6 else "")
        print(f"FAIL {LABEL}: {shown}")
        return 1
    print(f"PASS {LABEL}: {len(cases) * len(CORNERS)} SDC files read alone, {total} port slacks within "
          f"{BOUND_PS:.1f} ps of the sign-off's SDC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
