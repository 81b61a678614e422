#!/usr/bin/env python3
"""Holds the clockstop run of the testbench to the clock stop requirements."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
NUM_PORTS = 6
CYCLE_LIMIT = 50000
RETURN_CYCLES = 300
# the probe frames start a few cycles after the bound, so a first frame far beyond it tests nothing near 300
RETURN_SLACK = 60

STOP = re.compile(
    r"CLOCKSTOP stop (?P<number>\d+) clocks (?P<clocks>core|(?:[rt]x[0-5],?)+) busy_ports (?P<busy>\d+)"
    r" stop_cycle (?P<stop>\d+) restart_cycle (?P<restart>\d+) return_cycle (?P<back>\d+)"
    r" stopped_ns (?P<stopped>[\d.]+) other_ports_lost (?P<lost>\d+|na) first_frame (?P<frames>[\d,]+|none)"
    r" after_cycles (?P<after>\d+) first_frame_after_return (?P<outcome>forwarded|lost|none)$")
REQUIREMENT = re.compile(
    r"CLOCKSTOP requirement (?P<name>run_cycles|corrupted_good_fcs|other_ports_lost|first_frame_forwarded)"
    r" (?P<value>\d+)(?: of (?P<total>\d+))?$")


def build_and_run(build):
    """Builds the testbench with the kit's cell and SRAM models and runs +test=clockstop."""
    design = json.load(open(os.path.join(ROOT, "design.json")))
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref")
    if not os.environ.get("PDK_ROOT") or not os.path.isdir(kit):
        sys.exit("CLOCKSTOP CHECK FAIL: PDK_ROOT does not name a kit")
    os.makedirs(build, exist_ok=True)

    # the kit's SRAM models print every access unless told otherwise
    models = []
    for name in design["macros"]:
        source = os.path.join(kit, "sky130_sram_macros", "verilog", name + ".v")
        text = open(source).read()
        if "parameter VERBOSE = 1" not in text:
            sys.exit(f"CLOCKSTOP CHECK FAIL: {source} has no VERBOSE parameter to turn off")
        models.append(os.path.join(build, name + ".v"))
        with open(models[-1], "w") as out:
            out.write(text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
    cells = os.path.join(kit, "sky130_fd_sc_hd", "verilog")

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(build, "obj"), "-o", "bench",
               os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    command += models + design["files"] + design["bench"]["files"]
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"CLOCKSTOP CHECK FAIL: the testbench does not build ({build}/build.log)")

    # the plusargs of the run as design.json gives them, with the core period added last as in sign-off
    plusargs = next((entry.split() for entry in design["bench"]["plusargs"] if "+test=clockstop" in entry.split()),
                    None)
    if plusargs is None:
        sys.exit("CLOCKSTOP CHECK FAIL: design.json has no +test=clockstop run")
    period = design["clocks"][0]["period_ns"]
    command = [os.path.join(build, "obj", "bench"), "+verilator+seed+1"] + plusargs + [f"+period_ns={period:g}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit("CLOCKSTOP CHECK FAIL: the clockstop run timed out")
    log = os.path.join(build, "clockstop.log")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"CLOCKSTOP CHECK FAIL: the clockstop run ended with status {result.returncode} ({log})")
    return log


def check(lines):
    faults = []
    stops = []
    requirements = {}

    for line in lines:
        if not line.startswith("CLOCKSTOP"):
            continue
        stop = STOP.match(line)
        requirement = REQUIREMENT.match(line)
        if stop:
            stops.append(stop.groupdict())
        elif requirement:
            name = requirement["name"]
            if name in requirements:
                faults.append(f"requirement {name} is reported twice")
            requirements[name] = (int(requirement["value"]),
                                  None if requirement["total"] is None else int(requirement["total"]))
        else:
            faults.append(f"unparsed line: {line}")

    # the run itself
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        faults.append("the run did not end with BENCH PASS")
    for name in ("run_cycles", "corrupted_good_fcs", "other_ports_lost", "first_frame_forwarded"):
        if name not in requirements:
            faults.append(f"requirement {name} is not reported")
    if not stops:
        faults.append("no clock stop is reported")

    # each stop
    port_stops = 0
    lost_total = 0
    for stop in stops:
        label = f"stop {stop['number']} ({stop['clocks']})"
        first, restart, back = int(stop["stop"]), int(stop["restart"]), int(stop["back"])
        if not first <= restart <= back or float(stop["stopped"]) <= 0.0:
            faults.append(f"{label}: the clock did not stop and return in order")
        if stop["clocks"] == "core":
            if stop["lost"] != "na":
                faults.append(f"{label}: a core stop has no other ports")
            if stop["outcome"] == "lost":
                faults.append(f"{label}: the first frame after the core returned was lost")
            continue
        port_stops += 1
        if stop["lost"] == "na":
            faults.append(f"{label}: no count of frames lost between other ports")
        else:
            lost_total += int(stop["lost"])
            if int(stop["lost"]) != 0:
                faults.append(f"{label}: the stop cost other ports {stop['lost']} copies")
        after = int(stop["after"])
        if stop["outcome"] != "forwarded":
            faults.append(f"{label}: the first frame after the return was {stop['outcome']}")
        elif not RETURN_CYCLES <= after <= RETURN_CYCLES + RETURN_SLACK:
            faults.append(f"{label}: the first frame started {after} core cycles after the return, outside "
                          f"{RETURN_CYCLES} to {RETURN_CYCLES + RETURN_SLACK}")
        if int(stop["busy"]) == 0:
            faults.append(f"{label}: no port carried a frame when the clocks stopped")

    # every port's clocks, and the core clock under traffic
    for port in range(NUM_PORTS):
        if not any(f"rx{port}" in stop["clocks"].split(",") and f"tx{port}" in stop["clocks"].split(",")
                   for stop in stops):
            faults.append(f"the receive and transmit clocks of port {port} are never stopped together")
    if not any(stop["clocks"] == "core" and int(stop["busy"]) > 0 for stop in stops):
        faults.append("the core clock is never stopped under traffic")

    # the run's figures
    if "run_cycles" in requirements and requirements["run_cycles"][0] >= CYCLE_LIMIT:
        faults.append(f"the run took {requirements['run_cycles'][0]} core cycles, at least {CYCLE_LIMIT}")
    if "corrupted_good_fcs" in requirements and requirements["corrupted_good_fcs"][0] != 0:
        faults.append(f"{requirements['corrupted_good_fcs'][0]} corrupted frames left with a good FCS")
    if "other_ports_lost" in requirements and requirements["other_ports_lost"][0] != lost_total:
        faults.append(f"other_ports_lost {requirements['other_ports_lost'][0]} differs from the stops' sum "
                      f"{lost_total}")
    if "first_frame_forwarded" in requirements:
        passed, total = requirements["first_frame_forwarded"]
        if total != port_stops or passed != total:
            faults.append(f"first frames forwarded {passed} of {total}, with {port_stops} port stops reported")
    return stops, requirements, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", nargs="?", help="log of a clockstop run; without it the run is built and made")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "clockstop"), help="build folder")
    arguments = parser.parse_args()

    log = arguments.log or build_and_run(arguments.build)
    try:
        lines = [line.rstrip("\n") for line in open(log)]
    except OSError as problem:
        sys.exit(f"CLOCKSTOP CHECK FAIL: {problem}")

    stops, requirements, faults = check(lines)
    for stop in stops:
        print(f"stop {stop['number']:>2}  {stop['clocks']:<8} busy {stop['busy']}  stopped {stop['stopped']:>7} ns  "
              f"other ports lost {stop['lost']:<2}  first frame {stop['after']:>4} cycles after return, "
              f"{stop['outcome']}")
    for name, (value, total) in requirements.items():
        print(f"{name}: {value}" + ("" if total is None else f" of {total}"))
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"CLOCKSTOP CHECK FAIL: {log}")
        sys.exit(1)
    print(f"CLOCKSTOP CHECK PASS: {len(stops)} stops in {requirements['run_cycles'][0]} core cycles")


if __name__ == "__main__":
    main()
