#!/usr/bin/env python3
# ============================================================================
# power_tables.py : workload power by group, unit and phase
# ============================================================================

import argparse
import bisect
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from doc_tables import table, title, wrap
from layout_files import LayoutFileError, lef_files, read_lef, read_text

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "scripts/power_tables.py"
SIMULATE = ROOT / "tools" / "simulate.py"
WINDOW_SCRIPT = ROOT / "scripts" / "power_windows.tcl"

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
SRAM_LIBERTY = KIT / "sg13g2_sram/lib"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

CORNERS = {
    "typ": ("typ_1p20V_25C", "typical, 1.20 V and 25 C"),
    "slow": ("slow_1p08V_125C", "slow, 1.08 V and 125 C"),
}

# The layout's own slow extraction is the nominal one with this capacitance
# scale, which stands in when the power run has no slow SPEF
SLOW_CAPACITANCE_SCALE = 1.12

# Limits
GROUP_TOLERANCE = 0.005
COVERAGE_MIN = 0.95
WHOLE_RUN_TOLERANCE = 0.05

# Cells by master and by name
GATE_MASTERS = r"sg13g2_s?lgcp_"
BUFFER_MASTERS = r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)"
SEQUENTIAL_MASTERS = r"sg13g2_(s?df|dl[hl])"
REPAIR_NAMES = r"(rebuffer|fanout|load_slew|max_cap|max_length|hold|split|wire|input|output)\d+"
PHYSICAL_SUBCLASSES = {"SPACER", "WELLTAP", "ANTENNACELL"}
SINK_PINS = {"CLK", "A_CLK"}

GROUPS = [
    ("sram", "SRAMs"),
    ("tree", "Clock tree above the gates"),
    ("gate", "Clock gates"),
    ("branch", "Clock branches below the gates"),
    ("flop", "Flip-flops"),
    ("buffer", "Repair and port buffers"),
    ("logic", "Logic"),
]
GROUP_NAMES = dict(GROUPS)

# Sign-off's report groups, after OpenSTA's
SIGNOFF_GROUPS = [
    ("macro_power_mw", "Macro", ("sram",)),
    ("clock_power_mw", "Clock", ("tree", "gate", "branch")),
    ("sequential_power_mw", "Sequential", ("flop",)),
    ("combinational_power_mw", "Combinational", ("buffer", "logic")),
]

# Hierarchy that the unit table splits one level deeper
SPLIT_UNITS = {"u_execute"}
CLOCK_UNIT = "clock tree"
BUFFER_UNIT = "repair and port buffers"
LOOSE_UNIT = "logic of no unit"

PHASES = [
    ("load", "Program and table load"),
    ("setup", "Ring set-up"),
    ("kernel", "Kernel"),
    ("rest", "Rest"),
]

# Signals that mark the phases: the run state register and the ports
RUNNING_REGISTER = r"u_run_control\.running\$"
MARK_PORTS = ["core_clk", "host_valid", "host_ready", "result_valid", "result_ready", "ring_in_valid"]


class PowerError(Exception):
    pass


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise PowerError(f"{path} is missing")


def milliwatts(watts):
    return watts * 1e3


# ============================================================================
# Sign-off run
# ============================================================================
def read_report(run):
    try:
        report = json.loads(read_text(run / "report.json", "sign-off report"))
    except json.JSONDecodeError as error:
        raise PowerError(f"{run}/report.json cannot be read: {error}")
    figures = report.get("figures") or {}
    needed = ["power_mw", "workload_ns"] + [key for key, _, _ in SIGNOFF_GROUPS]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise PowerError(f"{run}/report.json has no {', '.join(missing)}")
    return report, figures


# Every line holds an instance, its cell and four powers in watts
def read_instances(path):
    lines = read_text(path, "instance power table").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise PowerError(f"{path} does not start with the instance table's heading")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise PowerError(f"{path}:{number}: unparsed line '{line[:80]}'")
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
            raise PowerError(f"{path}:{number}: the total is not the sum of its parts")
        if fields[0] in rows:
            raise PowerError(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


def recorded_layout(report, def_file):
    digest = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()
    recorded = [value for key, value in (report.get("inputs") or {}).items() if key.endswith(".def")]
    if not recorded:
        raise PowerError("the power run's report.json records no DEF")
    if digest not in recorded:
        raise PowerError(f"{def_file} (sha256 {digest[:8]}) is not the layout of the power run "
                         f"({', '.join(value[:8] for value in recorded)})")
    return digest


# ============================================================================
# Layout
# ============================================================================
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path, "DEF")
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not components or not nets:
        raise PowerError(f"{path} has no COMPONENTS or NETS section")
    cells = {unescape(name): master for name, master in
             re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M)}
    if len(cells) != int(components.group(1)):
        raise PowerError(f"{path} declares {components.group(1)} components and lists {len(cells)}")

    # Only the head of each net, up to its first property, names the pins
    connections = {}
    for entry in re.split(r"^\s*-\s+", nets.group(2), flags=re.M)[1:]:
        name = unescape(entry.split(None, 1)[0])
        head = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
        connections[name] = [(unescape(cell), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(connections) != int(nets.group(1)):
        raise PowerError(f"{path} declares {nets.group(1)} nets and lists {len(connections)}")
    return cells, connections


def is_output(masters, cells, cell, pin):
    return cell != "PIN" and pin in masters[cells[cell]]["outputs"]


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# From each clock port through buffers and clock gates to the flip-flops and
# SRAMs. Anything else on a clock net stops the walk, since its power would
# land in the wrong group.
def walk_clocks(clocks, cells, masters, connections):
    net_of = {}
    for net, pins in connections.items():
        for cell, pin in pins:
            net_of[(cell, pin)] = net

    network = {}
    sinks = {}
    clock_nets = set()
    for clock in clocks:
        start = net_of.get(("PIN", clock))
        if start is None:
            raise PowerError(f"the clock port {clock} is on no net of the layout")
        queue = [(start, False)]
        while queue:
            net, gated = queue.pop()
            if net in clock_nets:
                raise PowerError(f"the clock net {net} is reached twice")
            clock_nets.add(net)
            for cell, pin in connections[net]:
                if cell == "PIN" or is_output(masters, cells, cell, pin):
                    continue
                master = cells[cell]
                outputs = sorted(masters[master]["outputs"])
                if re.match(GATE_MASTERS, master) and pin == "CLK":
                    network[cell] = ("gate", clock)
                    queue += [(net_of[(cell, out)], True) for out in outputs if (cell, out) in net_of]
                elif re.match(BUFFER_MASTERS, master) and len(outputs) == 1:
                    network[cell] = ("branch" if gated else "tree", clock)
                    if (cell, outputs[0]) in net_of:
                        queue.append((net_of[(cell, outputs[0])], gated))
                elif pin in SINK_PINS and (re.match(SEQUENTIAL_MASTERS, master)
                                           or masters[master]["class"] == "BLOCK"):
                    sinks[cell] = (clock, gated)
                else:
                    raise PowerError(f"clock {clock} reaches {cell} ({master}) at pin {pin}, "
                                     f"which is neither a buffer, a clock gate nor a sink")
    if not sinks:
        raise PowerError("the clock walk found no flip-flop or SRAM")
    return network, sinks, clock_nets


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def classify(cells, masters, network):
    groups = {}
    for name, master in cells.items():
        if masters[master]["class"] == "BLOCK":
            groups[name] = "sram"
        elif name in network:
            groups[name] = network[name][0]
        elif re.match(SEQUENTIAL_MASTERS, master):
            groups[name] = "flop"
        elif re.fullmatch(REPAIR_NAMES, name):
            groups[name] = "buffer"
        else:
            groups[name] = "logic"
    return groups


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def hierarchy_unit(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] in SPLIT_UNITS and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


# Cells that synthesis or repair named anew take the unit of most of their
# loads, nearest loads first, then of their drivers for what drives only
# ports. The clock nets take no part.
def assign_units(cells, masters, connections, clock_nets, groups):
    loads = defaultdict(set)
    drivers = defaultdict(set)
    for net, pins in connections.items():
        if net in clock_nets:
            continue
        sources = [cell for cell, pin in pins if is_output(masters, cells, cell, pin)]
        targets = [cell for cell, pin in pins if cell != "PIN" and not is_output(masters, cells, cell, pin)]
        for source in sources:
            loads[source].update(targets)
            for target in targets:
                drivers[target].add(source)

    labels = {}
    for name, group in groups.items():
        unit = hierarchy_unit(name)
        if unit and group != "buffer":
            labels[name] = unit
    open_cells = {name for name, group in groups.items() if group in ("logic", "buffer") and name not in labels}

    def vote(neighbours):
        counts = Counter(labels[neighbour] for neighbour in neighbours if neighbour in labels)
        return max(sorted(counts), key=lambda unit: counts[unit])

    for neighbours_of, reverse_of in ((drivers, loads), (loads, drivers)):
        frontier = set(labels)
        while frontier:
            candidates = {other for cell in frontier for other in neighbours_of[cell]
                          if other in open_cells and other not in labels}
            found = {cell: vote(reverse_of[cell]) for cell in candidates}
            labels.update(found)
            frontier = set(found)

    units = {}
    for name, group in groups.items():
        if group in ("tree", "branch"):
            units[name] = CLOCK_UNIT
        elif group == "buffer":
            units[name] = BUFFER_UNIT
        else:
            units[name] = labels.get(name, LOOSE_UNIT)
    return units


# ============================================================================
# Simulation
# ============================================================================
DUMP_BENCH = """`timescale 1ns / 1ps
module power_dump;
  {bench} bench ();
  string dump_file;
  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "activity.vcd";
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
  end
endmodule
"""


def workload_run(design):
    bench = design.get("bench") or {}
    runs = [run for run in bench.get("plusargs") or [] if "workload" in run]
    if len(runs) != 1:
        raise PowerError(f"the design JSON names {len(runs)} workload runs, expected one")
    period = next((clock["period_ns"] for clock in design.get("clocks") or [] if clock.get("port") == "core_clk"), None)
    if period is None:
        raise PowerError("the design JSON gives no core_clk period")
    return runs[0].split(), float(period)


def simulate(work, netlist, design, bench_files):
    plusargs, period = workload_run(design)
    macros = design.get("macros") or []
    models = CELL_MODELS + [SRAM_MODELS / f"{macro}.v" for macro in macros]
    models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    require(models + bench_files + [SIMULATE, netlist])
    if not os.environ.get("SIM"):
        raise PowerError("SIM is not set, which make takes from the tools' settings")

    dump_bench = work / "power_dump.sv"
    dump_bench.write_text(DUMP_BENCH.format(bench=design["bench"]["top"]))
    dump = work / "activity.vcd"
    dump.unlink(missing_ok=True)
    command = [sys.executable, SIMULATE, "--top", "power_dump", "--untimed", "--timeout", "1800"]
    for model in models:
        command += ["--library", model]
    command += [dump_bench, *bench_files, netlist, *plusargs, f"+period_ns={period:g}", f"+dump={dump}"]
    log = work / "simulation.log"
    with open(log, "w") as out:
        status = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    lines = read_text(log, "simulation log").splitlines()
    if status != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise PowerError(f"the workload run failed (status {status}), see {log}")
    if not dump.is_file():
        raise PowerError(f"the simulation wrote no {dump}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", "\n".join(lines), re.M))
    return dump, period, figures


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------
class Dump:
    def __init__(self, path):
        self.path = path
        self.bits = {}
        self.names = []
        self.scale = None
        self.end = None
        self.read_header()

    def read_header(self):
        scopes = []
        self.body = 0
        with open(self.path) as dump:
            for number, line in enumerate(dump, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    text = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:])
                    if not text:
                        text = next(dump).strip()
                    match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text)
                    if not match:
                        raise PowerError(f"{self.path}:{number}: unparsed time scale '{text}'")
                    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                    self.scale = int(match.group(1)) * unit
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    self.add_var(words, number, len(scopes))
                elif words[0] == "$enddefinitions":
                    self.body = number
                    break
        if self.scale is None or not self.body:
            raise PowerError(f"{self.path} has no time scale or no end of definitions")
        if not self.names:
            raise PowerError(f"{self.path} holds no signal of the design")

    # Only the design's own nets, one level below the bench
    def add_var(self, words, number, depth):
        if words[-1] != "$end" or len(words) not in (6, 7):
            raise PowerError(f"{self.path}:{number}: unparsed variable '{' '.join(words)}'")
        width, code, name = int(words[2]), words[3], unescape(words[4])
        if depth != 3:
            return
        if len(words) == 7:
            match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5])
            if not match or abs(int(match.group(1)) - int(match.group(2))) + 1 != width:
                raise PowerError(f"{self.path}:{number}: unparsed range {words[5]}")
            msb, lsb = int(match.group(1)), int(match.group(2))
            step = -1 if msb >= lsb else 1
            names = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        elif width == 1:
            names = [name]
        else:
            raise PowerError(f"{self.path}:{number}: {name} has {width} bits and no range")
        first = len(self.names)
        self.names += names
        self.bits.setdefault(code, []).extend(range(first, first + len(names)))

    # Value changes, one time step at a time, the last change of a step kept
    def steps(self):
        pending = {}
        now = 0
        with open(self.path) as dump:
            for _ in range(self.body):
                next(dump)
            for number, line in enumerate(dump, self.body + 1):
                line = line.strip()
                if not line:
                    continue
                head = line[0]
                if head == "#":
                    if pending:
                        yield now, pending
                        pending = {}
                    now = int(line[1:])
                elif head in "01xXzZ":
                    pending[line[1:]] = head.lower()
                elif head in "bB":
                    value, code = line[1:].split()
                    pending[code] = value.lower()
                elif head == "$":
                    if line.split()[0] not in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff", "$comment"):
                        raise PowerError(f"{self.path}:{number}: unparsed line '{line[:60]}'")
                elif head in "rR":
                    continue
                else:
                    raise PowerError(f"{self.path}:{number}: unparsed line '{line[:60]}'")
        if pending:
            yield now, pending
        self.end = now

    def expand(self, code, value):
        bits = self.bits[code]
        if len(bits) == 1:
            return [(bits[0], value[-1] if len(value) > 1 else value)]
        if len(value) < len(bits):
            pad = value[0] if value[0] in "xz" else "0"
            value = pad * (len(bits) - len(value)) + value
        return list(zip(bits, value[-len(bits):]))

    def index(self, name):
        try:
            return self.names.index(name)
        except ValueError:
            raise PowerError(f"{self.path} holds no net {name}")

    # Changes of a few nets, as (time in ns, value) lists
    def trace(self, names):
        wanted = {self.index(name): name for name in names}
        codes = {code for code, bits in self.bits.items() if set(bits) & set(wanted)}
        changes = {name: [] for name in names}
        for now, step in self.steps():
            for code in codes & step.keys():
                for bit, value in self.expand(code, step[code]):
                    if bit in wanted:
                        changes[wanted[bit]].append((now * self.scale, value))
        return changes


# ----------------------------------------------------------------------------
# Phases
# ----------------------------------------------------------------------------
def value_before(changes, at):
    times = [when for when, _ in changes]
    index = bisect.bisect_left(times, at) - 1
    return changes[index][1] if index >= 0 else "x"


def rises(changes):
    return [when for (when, value), (_, previous) in zip(changes[1:], changes) if value == "1" and previous == "0"]


# Windows of the run, as (start, stop, phase) in ns, every one a span of the
# run with the phase that it belongs to
def find_phases(dump, period, running_net):
    marks = dump.trace(MARK_PORTS + [running_net])
    end = dump.end * dump.scale
    edges = rises(marks["core_clk"])
    if len(edges) < 10:
        raise PowerError("core_clk hardly toggles in the workload run")

    def handshakes(valid, ready):
        return [edge for edge in edges
                if value_before(marks[valid], edge) == "1" and value_before(marks[ready], edge) == "1"]

    host_words = handshakes("host_valid", "host_ready")
    results = handshakes("result_valid", "result_ready")
    ring_packets = rises(marks["ring_in_valid"])
    host_offers = rises(marks["host_valid"])
    if not host_words or not results or not ring_packets or not host_offers:
        raise PowerError("the workload run shows no host word, result or ring byte")

    first_ring = ring_packets[0]
    first_host = host_offers[0]
    last_host = host_words[-1]
    after_load = next((when for when in ring_packets if when > last_host), None)
    start = next((when for when in rises(marks[running_net]) if when > last_host), None)
    last_result = results[-1]
    if after_load is None or start is None:
        raise PowerError("the workload run shows no ring byte or no start after the host load")

    # Kernel edges are whole core cycles: from the falling edge before the
    # edge that takes START to the falling edge after the last result
    kernel_start = start - period / 2
    kernel_stop = last_result + period / 2
    marks_in_order = [0.0, first_ring, first_host, after_load, kernel_start, kernel_stop, end]
    if any(later <= earlier for earlier, later in zip(marks_in_order, marks_in_order[1:])):
        raise PowerError("the workload run's marks are out of order: "
                         + ", ".join(f"{mark:.1f}" for mark in marks_in_order))
    windows = [
        (0.0, first_ring, "rest"),
        (first_ring, first_host, "setup"),
        (first_host, after_load, "load"),
        (after_load, kernel_start, "setup"),
        (kernel_start, kernel_stop, "kernel"),
        (kernel_stop, end, "rest"),
    ]
    events = {
        "ring_packets_before_load": sum(1 for when in ring_packets if when < first_host),
        "ring_packets_before_start": sum(1 for when in ring_packets if after_load <= when < start),
        "host_words": len(host_words),
        "results": len(results),
        "kernel_cycles": sum(1 for edge in edges if kernel_start <= edge < kernel_stop),
        "start_edge_ns": start,
        "last_host_ns": last_host,
        "last_result_ns": last_result,
        "end_ns": end,
    }
    return windows, events


# ----------------------------------------------------------------------------
# Toggles and high time of every net in every window
# ----------------------------------------------------------------------------
def count_activity(dump, windows):
    scale = dump.scale
    bounds = [round(start / scale) for start, _, _ in windows] + [round(windows[-1][1] / scale)]
    count = len(dump.names)
    segments = len(windows)
    toggles = [[0] * count for _ in range(segments)]
    high = [[0] * count for _ in range(segments)]
    known = [[0] * count for _ in range(segments)]
    value = ["x"] * count
    since = [0] * count

    def hold(bit, old, start, stop):
        segment = bisect.bisect_right(bounds, start) - 1
        while start < stop and segment < segments:
            upto = min(stop, bounds[segment + 1])
            known[segment][bit] += upto - start
            if old == "1":
                high[segment][bit] += upto - start
            start = upto
            segment += 1

    segment = 0
    for now, step in dump.steps():
        while segment < segments - 1 and now >= bounds[segment + 1]:
            segment += 1
        for code, change in step.items():
            if code not in dump.bits:
                raise PowerError(f"{dump.path}: value change of an unknown code {code}")
            for bit, new in dump.expand(code, change):
                old = value[bit]
                if new == old:
                    continue
                if old in "01":
                    hold(bit, old, since[bit], now)
                    if new in "01":
                        toggles[segment][bit] += 1
                value[bit] = new
                since[bit] = now
    for bit in range(count):
        if value[bit] in "01":
            hold(bit, value[bit], since[bit], bounds[-1])
    return toggles, high, known


# Activity of a set of windows: density in transitions a ns, duty over the
# time that the net's value is known
def window_activity(dump, windows, chosen, counts):
    toggles, high, known = counts
    duration = sum(stop - start for index, (start, stop, _) in enumerate(windows) if index in chosen)
    scale = dump.scale
    lines = []
    covered = 0
    for bit, name in enumerate(dump.names):
        known_time = sum(known[index][bit] for index in chosen) * scale
        if known_time <= 0:
            continue
        covered += 1
        density = sum(toggles[index][bit] for index in chosen) / duration
        duty = sum(high[index][bit] for index in chosen) * scale / known_time
        lines.append(f"{name}\t{density:.6e}\t{duty:.6f}")
    return lines, duration, covered / len(dump.names)


# ============================================================================
# OpenSTA
# ============================================================================
def corner_libraries(corner, macros):
    suffix = CORNERS[corner][0]
    libraries = [PLATFORM / "lib" / f"sg13g2_stdcell_{suffix}.lib"]
    libraries += [SRAM_LIBERTY / f"{macro}_{suffix}.lib" for macro in macros]
    require(libraries)
    return libraries


def corner_parasitics(run, corner, work):
    suffix = CORNERS[corner][0]
    own = run / "parasitics" / f"{suffix}.spef"
    if own.is_file():
        return own, f"sign-off's {suffix} extraction"
    if corner != "slow":
        raise PowerError(f"{own} is missing")
    typical = run / "parasitics" / f"{CORNERS['typ'][0]}.spef"
    require([typical])
    scaled = work / f"{suffix}_scaled.spef"
    unit_found = False
    with open(typical) as source, open(scaled, "w") as target:
        for line in source:
            if not unit_found and re.match(r"^\*C_UNIT\s+1\s+PF\s*$", line):
                line = f"*C_UNIT {SLOW_CAPACITANCE_SCALE} PF\n"
                unit_found = True
            target.write(line)
    if not unit_found:
        raise PowerError(f"{typical} has no '*C_UNIT 1 PF' line to scale")
    return scaled, (f"sign-off's typical extraction with its capacitance scaled by {SLOW_CAPACITANCE_SCALE}, "
                    f"since the power run holds no slow one")


def run_windows(jobs, threads):
    running = []
    failed = []
    for job in jobs:
        while len(running) >= threads:
            failed += finish(running.pop(0))
        log = open(job["log"], "w")
        command = [os.environ.get("STA", "sta"), "-no_splash", "-exit", str(WINDOW_SCRIPT)]
        running.append((job, log, subprocess.Popen(command, cwd=ROOT, env=job["env"], stdout=log,
                                                   stderr=subprocess.STDOUT)))
    for entry in running:
        failed += finish(entry)
    if failed:
        raise PowerError("OpenSTA failed on " + ", ".join(failed))


def finish(entry):
    job, log, process = entry
    status = process.wait()
    log.close()
    text = read_text(job["log"], "OpenSTA log")
    if status != 0 or re.search(r"^Error", text, re.M) or not Path(job["env"]["POWER_REPORT"]).is_file():
        return [f"{job['name']} (status {status}, see {job['log']})"]
    return []


def read_annotation(path):
    text = read_text(path, "activity annotation")
    counts = dict((key, int(number)) for key, number in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.M))
    if "unannotated" not in counts or set(counts) - {"input", "unannotated"}:
        raise PowerError(f"{path}: unparsed activity annotation")
    annotated = counts.get("input", 0)
    return annotated, annotated + counts["unannotated"]


INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
HEADING_LINES = {"", "Internal Switching Leakage Total", "Power Power Power Power (Watts)"}


def read_power(path):
    powers = {}
    for number, line in enumerate(read_text(path, "power report").splitlines(), 1):
        words = " ".join(line.split())
        if words in HEADING_LINES or re.fullmatch(r"-+", words):
            continue
        match = INSTANCE_LINE.match(line)
        try:
            if not match:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in match.groups()[:4])
        except ValueError:
            raise PowerError(f"{path}:{number}: unparsed line '{line[:80]}'")
        powers[unescape(match.group(5))] = (internal, switching, leakage, total)
    if not powers:
        raise PowerError(f"{path} lists no instance")
    return powers


# ============================================================================
# Figures
# ============================================================================
def group_totals(powers, groups):
    totals = {group: 0.0 for group, _ in GROUPS}
    for name, power in powers.items():
        if name not in groups:
            raise PowerError(f"{name} has power and is not in the layout")
        totals[groups[name]] += power[-1]
    return totals


def unit_totals(powers, units):
    totals = defaultdict(float)
    for name, power in powers.items():
        totals[units[name]] += power[-1]
    return totals


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


# ============================================================================
# Document
# ============================================================================
def document(context):
    figures = context["figures"]
    signoff_total = figures["power_mw"]
    groups = context["signoff_groups"]
    lines = [f".. generated by {GENERATOR} from a sign-off power run and the workload; do not edit", ""]
    lines += title(f"{context['configuration']} workload power", over=True)
    lines += wrap(
        f"The figures come from the sign-off power run in {context['run']} on the final layout "
        f"{context['def']} (sha256 {context['def_sha'][:8]}), whose power on the workload run is "
        f"{signoff_total:.3f} mW over {figures['workload_ns']:,.1f} ns at the typical corner. "
        f"The phases and the estimates come from the workload run simulated again on the layout's "
        f"netlist, with OpenSTA on sign-off's parasitics. This file is generated by {GENERATOR}.")

    # Groups
    number_of = iter(range(1, 100))
    lines += title("1 Power by group")
    lines += wrap(
        "Every instance of sign-off's instance table falls in one group. The clock network holds the "
        "buffers and clock gates that a walk from the clock ports reaches in the DEF, split at the clock "
        "gates. The repair and port buffers are the cells that the layout added under the names of timing "
        "repair and port buffering. Table 1 gives the groups, which add up to sign-off's total.")
    rows = []
    counts = context["group_counts"]
    for key, label in GROUPS:
        rows.append([label, f"{counts[key]:,}", number(groups[key]), share(groups[key], signoff_total)])
    rows.append(["Total", f"{sum(counts.values()):,}", number(sum(groups.values())),
                 share(sum(groups.values()), signoff_total)])
    lines += table(f"Table {next(number_of)}. Power by group on the workload run",
                   ["Group", "Cells", "Power (mW)", "Share (%)"], rows)

    rows = []
    for key, label, members in SIGNOFF_GROUPS:
        own = sum(groups[member] for member in members)
        rows.append([label, ", ".join(GROUP_NAMES[member] for member in members),
                     number(figures[key]), number(own), number(own - figures[key], 4)])
    lines += wrap(
        "Table 2 sets the groups against sign-off's own. Sign-off counts an instance as clock when every "
        "output of it lies in OpenSTA's clock network, as sequential when it holds a register otherwise, "
        "and the rest as combinational. The walk here counts the same buffers and gates as clock, so "
        "the groups differ only where OpenSTA's clock network and the walk part ways.")
    lines += table(f"Table {next(number_of)}. Groups against sign-off's",
                   ["Sign-off group", "Groups here", "Sign-off (mW)", "Here (mW)", "Difference (mW)"], rows)

    lines += wrap(
        "Table 3 splits the clock network and its sinks by clock, and the sinks by whether a clock gate "
        "stands above them. A flip-flop or SRAM on a free-running branch takes every clock edge, whether "
        "or not it is used.")
    lines += table(f"Table {next(number_of)}. Clock network and its sinks by clock",
                   ["Part", "Clock", "Cells", "Power (mW)"],
                   [[label, clock, f"{cells:,}", number(power)] for label, clock, cells, power in context["clocking"]])

    lines += wrap(
        "Table 4 splits the repair and port buffers by the name that the layout gave them: input and "
        "output for the port buffers, hold for hold repair, and the rest for slew, load and fanout repair.")
    lines += table(f"Table {next(number_of)}. Repair and port buffers by kind",
                   ["Kind", "Cells", "Power (mW)"],
                   [[kind, f"{count:,}", number(power)] for kind, count, power in context["buffers"]])

    # Units
    lines += title("2 Power by unit")
    lines += wrap(
        "Each instance counts in the unit of its hierarchical name, and the cells that synthesis and "
        "repair named anew in the unit that most of their loads belong to. The clock tree buffers and "
        "the repair and port buffers have rows of their own, and the clock gates count in their units. "
        "Table 5 gives sign-off's figures for the whole run with the simulated kernel and the simulated "
        "time outside it, ordered by sign-off's power.")
    rows = []
    for unit, cells, flops, power, kernel, outside in context["units"]:
        rows.append([unit, f"{cells:,}", f"{flops:,}", number(power), share(power, signoff_total),
                     number(kernel), number(outside)])
    lines += table(f"Table {next(number_of)}. Power by unit",
                   ["Unit", "Cells", "Flip-flops", "Run (mW)", "Share (%)", "Kernel (mW)", "Outside (mW)"], rows)

    # Phases
    events = context["events"]
    lines += title("3 Power by phase")
    lines += wrap(
        f"The workload run ({' '.join(context['plusargs'])}, core_clk at {context['period']:g} ns) is "
        f"simulated again on the netlist of the final layout with the kit's cell and SRAM models and no "
        f"cell delays, and the toggles and high time of every net are counted in each window. OpenSTA "
        f"then takes every pin's activity from its net and reports the power of each window on "
        f"sign-off's typical parasitics. The program and table load runs from the first host word "
        f"offered to the first ring packet after the last host word taken ({events['host_words']:,} words), "
        f"so that it holds the loader's last SRAM writes. The ring set-up holds the LOAD command with "
        f"its wait ({events['ring_packets_before_load']} ring packet) and the register writes, read-backs "
        f"and START command after the load ({events['ring_packets_before_start']} ring packets). The kernel "
        f"runs from the falling core_clk edge before the edge at which u_run_control.running rises, which "
        f"takes START, to the falling edge after the last of {events['results']} results is taken, "
        f"{events['kernel_cycles']} core cycles (the bench counts {events['bench_cycles']} from its own "
        f"start mark). The simulated run ends at {events['end_ns']:,.1f} ns, and sign-off's at "
        f"{figures['workload_ns']:,.1f} ns. The rest holds the resets before the first ring packet and the status polls and "
        f"idle tail after the kernel. Table 6 gives the windows.")
    rows = []
    for phase, label in PHASES:
        spans = [f"{start:,.1f} to {stop:,.1f}" for start, stop, name in context["windows"] if name == phase]
        duration = sum(stop - start for start, stop, name in context["windows"] if name == phase)
        rows.append([label, "; ".join(spans), number(duration, 1)])
    lines += table(f"Table {next(number_of)}. Phase windows (ns)", ["Phase", "Windows", "Duration"], rows)

    own = context["own"]
    run_power = own["run"]["total"]
    difference = run_power - signoff_total
    columns = ["total", "sram", "clock", "flop", "combinational"]
    energy = {key: {column: own[key][column] * own[key]["duration"] / 1e3 for column in columns} for key in own}
    phase_sum = {column: sum(energy[phase][column] for phase, _ in PHASES) for column in columns}
    excess = {column: phase_sum[column] - energy["run"][column] for column in columns}
    lines += wrap(
        f"Table 7 gives the power of each phase. Over the whole run the simulated activity gives "
        f"{run_power:.3f} mW, {difference:+.3f} mW ({100 * difference / signoff_total:+.2f} %) from "
        f"sign-off's {signoff_total:.3f} mW. The pins with activity are at least "
        f"{100 * context['coverage_min']:.1f} % of OpenSTA's count in every window.")
    lines += wrap(
        f"The phases' energies add up to {phase_sum['total']:.1f} nJ, {excess['total']:+.1f} nJ from the "
        f"whole-run window, of which the SRAMs give {excess['sram']:+.1f} nJ, the flip-flops "
        f"{excess['flop']:+.1f} nJ, the clock network {excess['clock']:+.1f} nJ and the combinational cells "
        f"{excess['combinational']:+.1f} nJ. OpenSTA weighs the energy of each SRAM clock edge by the "
        f"product of the mean duties of A_MEN, A_WEN and A_REN over the window, as if they were "
        f"independent, and a flip-flop's clock energy by the duties of its data, scan and output pins in "
        f"the same way. Energy is therefore not additive over windows. A window that holds the SRAMs' "
        f"busy cycles alone gives them more energy than a longer window over which the same accesses "
        f"are spread.")
    rows = []
    for key, label in PHASES + [("sum", "Sum of the phases"), ("run", "Whole run")]:
        if key == "sum":
            duration = sum(own[phase]["duration"] for phase, _ in PHASES)
            rows.append([label, number(duration, 1), number(phase_sum["total"]),
                         *[number(phase_sum[column] * 1e3 / duration) for column in columns]])
            continue
        figure = own[key]
        rows.append([label, number(figure["duration"], 1), number(energy[key]["total"]),
                     *[number(figure[column]) for column in columns]])
    rows.append(["Sign-off run", number(figures["workload_ns"], 1),
                 number(signoff_total * figures["workload_ns"] / 1e3), number(signoff_total),
                 number(figures["macro_power_mw"]), number(figures["clock_power_mw"]),
                 number(figures["sequential_power_mw"]), number(figures["combinational_power_mw"])])
    lines += table(f"Table {next(number_of)}. Power by phase",
                   ["Phase", "Time (ns)", "Energy (nJ)", "Power (mW)", "SRAMs", "Clock", "Flip-flops",
                    "Combinational"], rows)

    # Estimates
    lines += title("4 Estimates")
    lines += wrap(
        f"The figures of Table 8 are estimates of this project, not sign-off figures. The kernel figure "
        f"is Table 7's kernel window, and the figure outside the kernel joins the other three phases in "
        f"one window. The slow corner takes the slow Liberty of the cells and the SRAMs "
        f"({CORNERS['slow'][1]}) with the same activity, and {context['slow_parasitics']}.")
    rows = []
    for label, key in (("Kernel, typical", "kernel"), ("Outside the kernel, typical", "outside"),
                       ("Whole run, slow", "slow_run"), ("Kernel, slow", "slow_kernel")):
        figure = own[key]
        rows.append([label, number(figure["duration"], 1), number(figure["total"]),
                     number(figure["leakage"], 4), number(figure["total"] * figure["duration"] / 1e3)])
    lines += table(f"Table {next(number_of)}. Estimates",
                   ["Estimate", "Time (ns)", "Power (mW)", "Leakage (mW)", "Energy (nJ)"], rows)
    return "\n".join(lines).rstrip() + "\n"


def csv_rows(context):
    rows = [("run", "signoff", key, value) for key, value in sorted(context["figures"].items())
            if isinstance(value, (int, float))]
    rows += [("group", key, "power_mw", context["signoff_groups"][key]) for key, _ in GROUPS]
    rows += [("group", key, "cells", context["group_counts"][key]) for key, _ in GROUPS]
    rows += [("buffers", kind, figure, value) for kind, count, power in context["buffers"]
             for figure, value in (("cells", count), ("power_mw", power))]
    rows += [("clocking", f"{label} / {clock}", figure, value) for label, clock, cells, power in context["clocking"]
             for figure, value in (("cells", cells), ("power_mw", power))]
    for unit, cells, flops, power, kernel, outside in context["units"]:
        rows += [("unit", unit, figure, value) for figure, value in
                 (("cells", cells), ("flops", flops), ("power_mw", power), ("kernel_mw", kernel),
                  ("outside_mw", outside))]
    rows += [("window", phase, "span_ns", f"{start:.3f}-{stop:.3f}") for start, stop, phase in context["windows"]]
    for key, figure in context["own"].items():
        rows += [("phase", key, name if name in ("duration", "coverage") else f"{name}_mw", value)
                 for name, value in figure.items()]
    rows += [("events", "run", key, value) for key, value in context["events"].items()]
    return rows


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="writes the workload power tables of a final layout")
    parser.add_argument("--run", type=Path, required=True, help="folder of a sign-off power run")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the same layout")
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.tcl")
    parser.add_argument("--configuration", required=True, help="name of the configuration in the title")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    args = parser.parse_args()
    started = time.monotonic()

    # A failed run leaves no tables behind
    for output in (args.out, args.csv):
        output.unlink(missing_ok=True)

    run = args.run
    require([run / "report.json", run / "power" / "instances.tsv", args.def_file, args.netlist, args.design,
             args.sdc, args.config, WINDOW_SCRIPT])
    try:
        design = json.loads(read_text(args.design, "design JSON"))
    except json.JSONDecodeError as error:
        raise PowerError(f"{args.design} cannot be read: {error}")
    macros = design.get("macros") or []
    bench_files = [ROOT / path for path in design["bench"]["files"]]
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Sign-off figures
    report, figures = read_report(run)
    def_sha = recorded_layout(report, args.def_file)
    instances = read_instances(run / "power" / "instances.tsv")

    # Layout, clock network, groups and units
    masters, _ = read_lef(lef_files(args.config))
    cells, connections = read_def(args.def_file)
    unknown = sorted({master for master in cells.values() if master not in masters})
    if unknown:
        raise PowerError(f"{', '.join(unknown[:5])} in {args.def_file} are in no LEF")
    network, sinks, clock_nets = walk_clocks(clocks, cells, masters, connections)
    groups = classify(cells, masters, network)
    units = assign_units(cells, masters, connections, clock_nets, groups)
    print(f"clock walk: {sum(1 for kind, _ in network.values() if kind == 'tree')} tree buffers, "
          f"{sum(1 for kind, _ in network.values() if kind == 'gate')} gates, "
          f"{sum(1 for kind, _ in network.values() if kind == 'branch')} branch buffers, {len(sinks):,} sinks")

    # Sign-off's instances by group, which must give its total
    signoff_groups = group_totals({name: row[1:] for name, row in instances.items()}, groups)
    signoff_groups = {key: milliwatts(value) for key, value in signoff_groups.items()}
    group_sum = sum(signoff_groups.values())
    miss = abs(group_sum - figures["power_mw"]) / figures["power_mw"]
    print(f"groups: {group_sum:.4f} mW against power_mw {figures['power_mw']:.4f} mW ({100 * miss:.3f} %)")
    if miss > GROUP_TOLERANCE:
        raise PowerError(f"the groups add up to {group_sum:.4f} mW, {100 * miss:.2f} % from sign-off's "
                         f"power_mw {figures['power_mw']:.4f} mW (limit {100 * GROUP_TOLERANCE:.1f} %)")

    # Fill and antenna cells carry no power and count as no cell
    physical = {name for name, master in cells.items()
                if masters[master]["subclass"] in PHYSICAL_SUBCLASSES or masters[master]["class"] == "ENDCAP"}
    group_counts = Counter(groups[name] for name in instances if name not in physical)

    # Workload run on the layout's netlist
    dump_file, period, bench_figures = simulate(work, args.netlist.resolve(), design, bench_files)
    dump = Dump(dump_file)
    running = [name for name in cells if re.match(RUNNING_REGISTER, name)]
    running_net = next((net for net, pins in connections.items() if running and (running[0], "Q") in pins), None)
    if running_net is None:
        raise PowerError(f"{args.def_file} has no run state register {RUNNING_REGISTER} with a Q net")
    windows, events = find_phases(dump, period, running_net)
    events["bench_cycles"] = bench_figures.get("cycles", "-")
    for start, stop, phase in windows:
        print(f"window {phase:<7} {start:10.1f} to {stop:10.1f} ns")
    counts = count_activity(dump, windows)

    # Power of each window at the typical corner, and two at the slow one
    choices = {
        "run": set(range(len(windows))),
        "outside": {index for index, (_, _, phase) in enumerate(windows) if phase != "kernel"},
        **{phase: {index for index, (_, _, name) in enumerate(windows) if name == phase} for phase, _ in PHASES},
    }
    slow_spef, slow_parasitics = corner_parasitics(run, "slow", work)
    spef = {"typ": corner_parasitics(run, "typ", work)[0], "slow": slow_spef}
    jobs = []
    durations = {}
    coverage = {}
    for key, corner, chosen in ([(key, "typ", chosen) for key, chosen in choices.items()]
                                + [("slow_run", "slow", choices["run"]), ("slow_kernel", "slow", choices["kernel"])]):
        activity_lines, durations[key], coverage[key] = window_activity(dump, windows, chosen, counts)
        activity_file = work / f"{key}.activity"
        activity_file.write_text("\n".join(activity_lines) + "\n")
        env = dict(os.environ,
                   POWER_LIBS=" ".join(str(path) for path in corner_libraries(corner, macros)),
                   POWER_NETLIST=str(args.netlist.resolve()), POWER_TOP=design["top"], POWER_SDC=str(args.sdc),
                   POWER_SPEF=str(spef[corner]), POWER_ACTIVITY=str(activity_file),
                   POWER_ANNOTATION=str(work / f"{key}.annotation"), POWER_REPORT=str(work / f"{key}.power"))
        Path(env["POWER_REPORT"]).unlink(missing_ok=True)
        jobs.append({"name": key, "env": env, "log": work / f"{key}.log"})
    run_windows(jobs, max(1, int(os.environ.get("THREADS", "4"))))

    # Window figures, each window's pins covered
    own = {}
    for key in durations:
        annotated, pins = read_annotation(work / f"{key}.annotation")
        pin_share = annotated / pins
        print(f"window {key:<12} {annotated:,} of {pins:,} pins with activity, {100 * coverage[key]:.1f} % of nets known")
        if pin_share < COVERAGE_MIN:
            raise PowerError(f"the {key} window gives activity to {100 * pin_share:.1f} % of the pins, "
                             f"under {100 * COVERAGE_MIN:.0f} %")
        powers = read_power(work / f"{key}.power")
        totals = {group: milliwatts(value) for group, value in group_totals(powers, groups).items()}
        own[key] = {
            "duration": durations[key],
            "total": sum(totals.values()),
            "leakage": milliwatts(sum(power[2] for power in powers.values())),
            "sram": totals["sram"],
            "clock": totals["tree"] + totals["gate"] + totals["branch"],
            "flop": totals["flop"],
            "combinational": totals["buffer"] + totals["logic"],
            "coverage": pin_share,
        }
        own[key]["units"] = {unit: milliwatts(value) for unit, value in unit_totals(powers, units).items()}

    whole = own["run"]["total"]
    whole_miss = (whole - figures["power_mw"]) / figures["power_mw"]
    print(f"whole run: {whole:.4f} mW against sign-off's {figures['power_mw']:.4f} mW ({100 * whole_miss:+.2f} %)")
    if abs(whole_miss) > WHOLE_RUN_TOLERANCE:
        raise PowerError(f"the simulated whole run gives {whole:.3f} mW, {100 * whole_miss:+.1f} % from sign-off's "
                         f"{figures['power_mw']:.3f} mW (limit {100 * WHOLE_RUN_TOLERANCE:.0f} %)")

    # Clocking
    clocking = []
    instance_power = {name: milliwatts(row[4]) for name, row in instances.items()}
    for clock in clocks:
        for kind in ("tree", "gate", "branch"):
            members = [name for name, (found, on) in network.items() if found == kind and on == clock]
            if members:
                clocking.append((GROUP_NAMES[kind], clock, len(members),
                                 sum(instance_power.get(name, 0.0) for name in members)))
        for group, gated, label in (("flop", False, "Flip-flops on free-running branches"),
                                    ("flop", True, "Flip-flops below clock gates"),
                                    ("sram", False, "SRAMs on free-running branches"),
                                    ("sram", True, "SRAMs below clock gates")):
            members = [name for name, (on, below) in sinks.items()
                       if on == clock and below == gated and groups[name] == group]
            if members:
                clocking.append((label, clock, len(members), sum(instance_power.get(name, 0.0) for name in members)))

    # Repair and port buffers by the name the layout gave them
    buffer_kinds = defaultdict(lambda: [0, 0.0])
    for name, row in instances.items():
        if groups[name] == "buffer":
            kind = re.match(r"\D+", name).group(0)
            buffer_kinds[kind][0] += 1
            buffer_kinds[kind][1] += milliwatts(row[4])
    buffer_rows = sorted(((kind, count, power) for kind, (count, power) in buffer_kinds.items()),
                         key=lambda row: -row[2])

    # Units
    unit_rows = []
    unit_power = defaultdict(float)
    unit_cells = Counter()
    unit_flops = Counter()
    for name, row in instances.items():
        if name in physical:
            continue
        unit_power[units[name]] += milliwatts(row[4])
        unit_cells[units[name]] += 1
        if groups[name] == "flop":
            unit_flops[units[name]] += 1
    for unit in sorted(unit_power, key=lambda unit: -unit_power[unit]):
        unit_rows.append((unit, unit_cells[unit], unit_flops[unit], unit_power[unit],
                          own["kernel"]["units"].get(unit, 0.0), own["outside"]["units"].get(unit, 0.0)))

    context = {
        "configuration": args.configuration,
        "run": str(run),
        "def": str(args.def_file),
        "def_sha": def_sha,
        "figures": figures,
        "signoff_groups": signoff_groups,
        "group_counts": group_counts,
        "clocking": clocking,
        "buffers": buffer_rows,
        "units": unit_rows,
        "windows": windows,
        "events": events,
        "own": {key: {name: value for name, value in figure.items() if name != "units"} for key, figure in own.items()},
        "coverage_min": min(figure["coverage"] for figure in own.values()),
        "plusargs": workload_run(design)[0],
        "period": period,
        "slow_parasitics": slow_parasitics,
    }
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(document(context))
    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["section", "item", "figure", "value"])
        writer.writerows(csv_rows(context))
    print(f"power tables: {args.out} and {args.csv} in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, LayoutFileError) as error:
        print(f"power_tables.py: {error}")
        sys.exit(1)
