#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : shift patterns through every scan chain of a netlist
# =============================================================================
"""Scan shift check of a layout netlist against its chain file. Exit status
0 passes, 1 is a mismatch and 2 means that the check could not run.
"""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "simulate.py"
TESTBENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "scan" / "sg13g2_slgcp_1.v"

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
SRAM_LIBERTY = KIT / "sg13g2_sram/lib"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"

CHAIN_COUNT = 8
SEED = 20261221


class CannotRun(Exception):
    pass


def run(command, log, what):
    start = time.monotonic()
    with open(log, "w") as out:
        out.write("$ " + " ".join(str(word) for word in command) + "\n")
        out.flush()
        try:
            status = subprocess.run([str(word) for word in command], stdout=out,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise CannotRun(f"{what}: {error}")
    if status != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise CannotRun(f"{what} ended with status {status}, see {log}\n" + "\n".join(tail))
    return time.monotonic() - start


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise CannotRun(f"{path}:{number}: expected 'chain position clock instance'")
        if not (fields[0].isdigit() and fields[1].isdigit()):
            raise CannotRun(f"{path}:{number}: chain and position must be numbers")
        chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if position != len(chains[chain]):
            raise CannotRun(f"{path}:{number}: chain {chain} position {position} out of order")
        chains[chain].append((clock, instance))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CannotRun(f"{path}: holds chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return [chains[index] for index in range(CHAIN_COUNT)]


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(netlist):
    """Cell and pin connections of each instance, and the aliases of assigns."""
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    assign = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
    text = netlist.read_text()
    instances = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[net_name(name)] = (cell, {p: net_name(n or "") for p, n in pin.findall(body)})
    aliases = {net_name(left): net_name(right) for left, right in assign.findall(text)}
    return instances, aliases


def check_membership(chains, instances):
    problems = []
    listed = set()
    for index, chain in enumerate(chains):
        for position, (_, name) in enumerate(chain):
            cell = instances[name][0] if name in instances else None
            if cell is None:
                problems.append(f"chain {index} position {position}: {name} is not in the netlist")
            elif not cell.startswith("sg13g2_sdf"):
                problems.append(f"chain {index} position {position}: {name} is a {cell}")
            if name in listed:
                problems.append(f"chain {index} position {position}: {name} is listed twice")
            listed.add(name)
    unlisted = sorted(name for name, (cell, _) in instances.items()
                      if cell.startswith("sg13g2_sdf") and name not in listed)
    for name in unlisted[:10]:
        problems.append(f"scan flop {name} is in no chain")
    if len(unlisted) > 10:
        problems.append(f"{len(unlisted) - 10} more scan flops are in no chain")
    return problems


# The shift path from one flop to the next may hold buffers and delay cells
# that repair inserted, and inverters in pairs, and nothing else.
def scan_source(net, drivers, aliases, instances):
    inversions = 0
    for _ in range(64):
        net = aliases.get(net, net)
        if net not in drivers:
            return net if inversions % 2 == 0 else f"{net} inverted"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("sg13g2_sdf") and pin == "Q":
            return name if inversions % 2 == 0 else f"{name} inverted"
        if re.match(r"sg13g2_inv_", cell):
            inversions += 1
        elif not re.match(r"sg13g2_(buf|dlygate)", cell):
            return f"{name} ({cell})"
        net = pins.get("A", "")
    return net


def check_order(chains, instances, aliases):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin_name in ("Q", "X", "Y"):
            if pins.get(pin_name):
                drivers[pins[pin_name]] = (name, pin_name)
    problems = []
    for index, chain in enumerate(chains):
        expected = f"scan_in[{index}]"
        wrong = []
        for position, (_, name) in enumerate(chain):
            if name in instances:
                source = scan_source(instances[name][1].get("SCD", ""), drivers, aliases, instances)
                if source != expected:
                    wrong.append(f"position {position} shifts from {source}, expected {expected}")
            expected = name
        source = scan_source(f"scan_out[{index}]", drivers, aliases, instances)
        if source != expected:
            wrong.append(f"scan_out[{index}] comes from {source}, expected {expected}")
        problems += [f"chain {index} {text}" for text in wrong[:5]]
        if len(wrong) > 5:
            problems.append(f"chain {index} has {len(wrong) - 5} more wrong links")
    return problems


# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------
# Each chain gets alternating bits, a walking one behind a flush of zeros and
# random bits, then zeros until the last random bit has left the longest chain.
def stimulus(lengths):
    longest = max(lengths)
    generator = random.Random(SEED)
    streams = []
    for index in range(CHAIN_COUNT):
        bits = [(position + index) % 2 for position in range(longest)]
        bits += [0] * (longest + index) + [1] + [0] * (CHAIN_COUNT - index)
        walking_one = len(bits) - (CHAIN_COUNT - index) - 1
        bits += [generator.getrandbits(1) for _ in range(longest)]
        streams.append((bits, walking_one))
    cycles = max(len(bits) for bits, _ in streams) + longest + 1
    for bits, _ in streams:
        bits += [0] * (cycles - len(bits))
    return streams, cycles


def write_stimulus(path, streams, cycles):
    lines = []
    for cycle in range(cycles):
        word = sum(streams[index][0][cycle] << index for index in range(CHAIN_COUNT))
        lines.append(f"{word:02x}")
    path.write_text("\n".join(lines) + "\n")


# One line a cycle, scan_out[7] first, each bit 0, 1, x or z
def read_response(path, cycles):
    if not path.is_file():
        raise CannotRun(f"the simulation wrote no {path}")
    lines = path.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAIN_COUNT for line in lines):
        raise CannotRun(f"{path} does not hold {cycles} lines of {CHAIN_COUNT} bits")
    return [[line[CHAIN_COUNT - 1 - index].lower() for line in lines] for index in range(CHAIN_COUNT)]


def compare(length, bits, seen, walking_one):
    mismatches = [cycle for cycle in range(length, len(seen)) if seen[cycle] != str(bits[cycle - length])]
    unknown = sum(1 for cycle in mismatches if seen[cycle] not in "01")
    # The walking one counts only behind a run of the zeros that led it in
    delay = None
    for cycle in range(walking_one + 1, len(seen)):
        if seen[cycle] == "1":
            if cycle >= 32 and all(bit == "0" for bit in seen[cycle - 32:cycle]):
                delay = cycle - walking_one
            break
    return mismatches, unknown, delay


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# The kit's cell and SRAM models in the simulator, four-state from an unknown
# start
def shift_with_kit_models(work, netlist, macros, plusargs):
    models = CELL_MODELS + [SRAM_MODELS / f"{macro}.v" for macro in macros]
    models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    require(models + [TESTBENCH, SIMULATE])
    command = [sys.executable, SIMULATE, "--top", "scan_flush_tb", "--untimed"]
    for model in models:
        command += ["--library", model]
    command += [TESTBENCH, netlist, *plusargs]
    return 0.0, run(command, work / "run.log", "the simulation")


# Cells from the Liberty functions in Verilator, two-state from a random start.
# The SRAMs are empty shells, since no chain passes through them.
def shift_with_liberty_models(work, netlist, macros, plusargs):
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    macro_liberty = [SRAM_LIBERTY / f"{macro}_slow_1p08V_125C.lib" for macro in macros]
    require([CELL_LIBERTY, CLOCK_GATE_MODEL, TESTBENCH] + macro_liberty)

    cells = work / "cells.v"
    macro_shells = work / "macros.v"
    script = (f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}; "
              f"design -reset; read_liberty -lib {' '.join(str(path) for path in macro_liberty)}; "
              f"write_verilog -noattr -blackboxes {macro_shells}")
    build_seconds = run(["yosys", "-q", "-p", script], work / "models.log", "the cell models")

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", os.environ.get("THREADS", "4"),
               "--top-module", "scan_flush_tb", "-Mdir", work / "obj",
               TESTBENCH, netlist, cells, CLOCK_GATE_MODEL, macro_shells]
    build_seconds += run(command, work / "build.log", "the simulation build")

    command = [work / "obj" / "Vscan_flush_tb", *plusargs, "+verilator+rand+reset+2", "+verilator+seed+7"]
    return build_seconds, run(command, work / "run.log", "the simulation")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", type=Path, default=Path("build/scan/2_place.v"))
    parser.add_argument("--chains", type=Path, default=Path("build/pnr/scan_chains.txt"))
    parser.add_argument("--models", choices=("kit", "liberty"), default="kit",
                        help="the kit's Verilog models in the simulator, or Liberty functions in Verilator")
    parser.add_argument("--work", type=Path, default=Path("build/scan/flush"))
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    args = parser.parse_args()

    require([args.netlist, args.chains, args.design])
    macros = json.loads(args.design.read_text()).get("macros") or []

    # Chain file against the netlist's scan connections
    chains = read_chains(args.chains)
    instances, aliases = read_netlist(args.netlist)
    problems = check_membership(chains, instances) + check_order(chains, instances, aliases)
    lengths = [len(chain) for chain in chains]
    for index, chain in enumerate(chains):
        clocks = sorted({clock for clock, _ in chain})
        print(f"chain {index}: {lengths[index]:5d} flops on {', '.join(clocks)}")
        if len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks")
    for problem in problems:
        print(f"FAIL {problem}")

    # Shift mode at 40 ns
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "response.txt").unlink(missing_ok=True)
    streams, cycles = stimulus(lengths)
    write_stimulus(work / "stimulus.hex", streams, cycles)
    plusargs = [f"+cycles={cycles}", f"+stimulus={work / 'stimulus.hex'}", f"+response={work / 'response.txt'}"]
    shift = shift_with_kit_models if args.models == "kit" else shift_with_liberty_models
    build_seconds, run_seconds = shift(work, args.netlist.resolve(), macros, plusargs)
    seen = read_response(work / "response.txt", cycles)

    # Each chain's scan_out is its scan_in, delayed by exactly its length
    failed = bool(problems)
    for index in range(CHAIN_COUNT):
        bits, walking_one = streams[index]
        mismatches, unknown, delay = compare(lengths[index], bits, seen[index], walking_one)
        compared = cycles - lengths[index]
        if not mismatches and delay == lengths[index]:
            print(f"chain {index}: pass, {compared} bits compared")
            continue
        failed = True
        delay_text = "not seen" if delay is None else f"seen after {delay} shifts"
        first = mismatches[0] if mismatches else "-"
        print(f"FAIL chain {index}: {len(mismatches)} of {compared} bits differ ({unknown} unknown), "
              f"first at cycle {first}; walking one {delay_text}, expected after {lengths[index]}")

    if args.models == "liberty":
        print(f"liberty models: build {build_seconds:.0f} s, shift of {cycles} cycles {run_seconds:.1f} s")
    else:
        print(f"kit models: compile and shift of {cycles} cycles {run_seconds:.1f} s")
    print("scan flush " + ("FAILED" if failed else f"passed, {sum(lengths)} flops in {CHAIN_COUNT} chains"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"scan_flush.py: cannot run: {error}")
        sys.exit(2)
