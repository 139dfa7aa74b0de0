#!/usr/bin/env python3
# ============================================================================
# doc_tables.py : link slack and clock documents from the reports
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "scripts/doc_tables.py"

LINKS_SCRIPT = r"""
source [lindex $argv end]
foreach entry $link_destinations {
  puts "[lindex $entry 0]\t[lindex $entry 3]"
}
"""

SETTINGS_SCRIPT = r"""
source [lindex $argv end]
puts "planned_skew\t[list {*}$planned_skew]"
"""

SRAMS = {
    "u_program_ram.u_macro": "Program",
    "u_table_a_ram.u_macro": "Table A",
    "u_table_b_ram.u_macro": "Table B",
    "u_bank0_ram.u_macro": "Data bank 0",
    "u_bank1_ram.u_macro": "Data bank 1",
}
CORNERS = ["slow", "fast"]

CLOCK_PARASITICS = {
    "signoff": "sign-off's slow and fast parasitics",
    "extracted": "parasitics that the flow extracted with the kit's nominal rules",
    "estimated": "parasitics estimated from placement",
}


class TableError(Exception):
    pass


def fail(message):
    sys.exit(f"doc_tables: {message}")


def read_lines(path, what):
    try:
        return Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"cannot read the {what} {path}: {error}")


def tcl_lines(script, source, grade="", derivative=""):
    if not Path(source).is_file():
        raise TableError(f"{source} is missing")
    result = subprocess.run(["tclsh", "-", str(source)], input=script, capture_output=True, text=True,
                            env=dict(os.environ, GRADE=grade, DERIVATIVE=derivative))
    if result.returncode != 0:
        raise TableError(f"cannot read {source}: {result.stderr.strip()}")
    return [line.split("\t", 1) for line in result.stdout.splitlines() if line]


# ============================================================================
# Link slack report
# ============================================================================
def expected_links(links_file):
    links = {}
    for name, codes in tcl_lines(LINKS_SCRIPT, links_file):
        links[name] = codes.split()
        if len(links[name]) != 8:
            raise TableError(f"{links_file}: {name} lists {len(links[name])} sources, not 8")
    if not links:
        raise TableError(f"{links_file} lists no link")
    return links


def parse_link_report(path, links):
    lines = read_lines(path, "link slack report")
    header = {}
    slacks = {}
    summary = {}
    failures = []
    names = sorted(links, key=len, reverse=True)
    in_table = False

    for number, line in enumerate(lines, start=1):
        where = f"{path}:{number}"
        if line.startswith("Path of the minimum"):
            break
        if not line.strip() or line == "Link slack at slow, functional constraints":
            continue
        if line.startswith("Destination"):
            in_table = True
            continue
        match = re.fullmatch(r"(layout|parasitics|clock tree)\s{2,}(\S.*)", line)
        if match and not in_table:
            header[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"(Links measured|Minimum slack|Worst path|Run time)\s{2,}(\S.*)", line)
        if match:
            summary[match.group(1)] = match.group(2)
            in_table = False
            continue
        if line.startswith("FAIL  "):
            failures.append(line[6:])
            continue
        if in_table:
            name = next((name for name in names if line.startswith(name + " ")), None)
            fields = line[len(name):].split(None, 3) if name else []
            if len(fields) == 4 and re.fullmatch(r"[0-7]", fields[0]):
                code, source, slack, endpoint = fields
                if slack == "none":
                    raise TableError(f"{where}: {name} code {code} ({source}) has no path")
                try:
                    value = float(slack)
                except ValueError:
                    raise TableError(f"{where}: slack {slack} is not a number")
                if (name, int(code)) in slacks:
                    raise TableError(f"{where}: {name} code {code} is listed twice")
                slacks[(name, int(code))] = (source, value, endpoint)
                continue
        raise TableError(f"{where}: cannot parse '{line}'")

    for field in ("layout", "parasitics", "clock tree"):
        if field not in header:
            raise TableError(f"{path} has no '{field}' line")
    for field in ("Links measured", "Minimum slack", "Worst path"):
        if field not in summary:
            raise TableError(f"{path} has no '{field}' line")
    if failures:
        raise TableError(f"{path} reports failures: " + "; ".join(failures))

    # Every link of the table, from the source that the table names
    for name, sources in links.items():
        for code, source in enumerate(sources):
            if (name, code) not in slacks:
                raise TableError(f"{path}: link {name} code {code} ({source}) is missing")
            if slacks[(name, code)][0] != source:
                raise TableError(f"{path}: {name} code {code} is from {slacks[(name, code)][0]}, "
                                 f"where the link table has {source}")
    extra = sorted(set(slacks) - {(name, code) for name in links for code in range(8)})
    if extra:
        raise TableError(f"{path}: {extra[0][0]} code {extra[0][1]} is not in the link table")
    negative = [(value, name, code) for (name, code), (_, value, _) in slacks.items() if value < 0]
    if negative:
        value, name, code = min(negative)
        raise TableError(f"{path}: negative slack on {len(negative)} of {len(slacks)} links, "
                         f"worst {name} code {code} at {value:.3f} ns")
    if summary["Links measured"] != str(len(slacks)):
        raise TableError(f"{path} counts {summary['Links measured']} links and lists {len(slacks)}")
    if header["clock tree"] != "propagated":
        raise TableError(f"{path} was timed with the clock tree {header['clock tree']}")

    (name, code), (source, value, _) = min(slacks.items(), key=lambda item: item[1][1])
    if summary["Minimum slack"] != f"{value:.3f} ns, {name} code {code} ({source})":
        raise TableError(f"{path} gives the minimum as {summary['Minimum slack']}, "
                         f"where its table gives {value:.3f} ns at {name} code {code}")
    if len(summary["Worst path"].split(" to ")) != 2:
        raise TableError(f"{path}: cannot parse the worst path '{summary['Worst path']}'")
    return header, slacks, summary


def describe_parasitics(text):
    if text == "placement":
        return "parasitics estimated from placement"
    if text == "global_routing":
        return "parasitics estimated from global routing"
    match = re.fullmatch(r"SPEF (\S+)", text)
    if not match:
        raise TableError(f"parasitics '{text}' are neither a SPEF nor an estimate")
    spef = Path(match.group(1))
    if "signoff" in spef.parts:
        return f"sign-off's slow parasitics ({spef.name})"
    return f"the parasitics of {spef.name}"


# ============================================================================
# Clock report
# ============================================================================
def parse_clock_report(path, clocks):
    lines = read_lines(path, "clock report")
    figures = {}
    offsets = {}
    statuses = []
    limits = None
    block = None

    for number, line in enumerate(lines, start=1):
        where = f"{path}:{number}"
        fields = line.split()
        if not fields:
            continue
        if fields[:2] == ["clock", "corner"]:
            block = "clocks"
            continue
        if line.startswith("capture registers after"):
            block = "offsets"
            continue
        if fields[:2] == ["sram", "corner"]:
            continue
        match = re.fullmatch(r"limits: insertion ([\d.]+) ns, skew ([\d.]+) ns", line)
        if match:
            limits = (float(match.group(1)), float(match.group(2)))
            continue
        if line.startswith("clock report: "):
            statuses.append(line[len("clock report: "):])
            continue
        if block and fields[1:2] and fields[1] not in CORNERS:
            raise TableError(f"{where}: corner {fields[1]} is neither slow nor fast")
        if block == "clocks" and len(fields) == 9 and fields[7] == "/":
            clock, corner, sinks, early, late, skew, early_pin, _, late_pin = fields
            key = (clock, corner)
            if key in figures:
                raise TableError(f"{where}: {clock} at {corner} is listed twice")
            try:
                figures[key] = {"sinks": int(sinks), "earliest": float(early), "latest": float(late),
                                "skew": float(skew), "earliest_pin": early_pin, "latest_pin": late_pin}
            except ValueError:
                raise TableError(f"{where}: cannot parse '{line}'")
            continue
        if block == "offsets" and len(fields) == 6:
            sram, corner, flops, low, mean, high = fields
            key = (sram, corner)
            if key in offsets:
                raise TableError(f"{where}: {sram} at {corner} is listed twice")
            try:
                offsets[key] = {"flops": int(flops), "min": float(low), "mean": float(mean),
                                "max": float(high)}
            except ValueError:
                raise TableError(f"{where}: cannot parse '{line}'")
            continue
        raise TableError(f"{where}: cannot parse '{line}'")

    if not statuses:
        raise TableError(f"{path} has no result line")
    if statuses != ["passed"]:
        raise TableError(f"{path} did not pass: " + "; ".join(statuses))
    if limits is None:
        raise TableError(f"{path} has no limits line")
    for clock in clocks:
        for corner in CORNERS:
            if (clock, corner) not in figures:
                raise TableError(f"{path}: clock {clock} at {corner} is missing")
    for sram in SRAMS:
        for corner in CORNERS:
            if (sram, corner) not in offsets:
                raise TableError(f"{path}: the capture registers of {sram} at {corner} are missing")
    unknown = sorted({clock for clock, _ in figures} - set(clocks)) \
        + sorted({sram for sram, _ in offsets} - set(SRAMS))
    if unknown:
        raise TableError(f"{path}: {unknown[0]} is neither a clock of the design nor a known SRAM")
    return figures, offsets, limits


# ============================================================================
# Documents
# ============================================================================
class Configuration:
    def __init__(self, grade, derivative, period):
        self.name = grade or derivative
        self.label = f"{grade} MHz grade" if grade else f"{derivative} derivative" if derivative else ""
        self.period = period

    def title(self, text):
        return f"{text}, {self.label}" if self.name else text

    def file_name(self, stem):
        return f"{stem}_{self.name}.rst" if self.name else f"{stem}.rst"


def table(caption, headings, rows, indent="   "):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = indent + "  ".join("=" * width for width in widths)

    def line(cells):
        return (indent + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, line(headings), rule,
            *[line(row) for row in rows], rule, ""]


def title(text, over=False):
    rule = "=" * len(text)
    return [rule, text, rule, ""] if over else [text, rule, ""]


def wrap(text, width=78):
    lines = []
    current = ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


def source_sentence(run, commit, layout, parasitics, configuration):
    where = (f"run {run} at commit {commit}, on the layout {Path(layout).name} with {parasitics}, "
             f"and this file is generated by {GENERATOR}.")
    if configuration.name:
        return wrap(f"The figures are of the {configuration.label}, with core_clk at "
                    f"{configuration.period:.3f} ns, and come from {where}")
    return wrap(f"The figures come from {where}")


def link_document(run, commit, configuration, links, header, slacks, summary, report):
    parasitics = describe_parasitics(header["parasitics"])
    (worst_name, worst_code), (worst_source, worst_slack, _) = min(slacks.items(),
                                                                   key=lambda item: item[1][1])
    start, end = summary["Worst path"].split(" to ")

    text = [f".. generated by {GENERATOR} from {report}; do not edit", ""]
    text += title(configuration.title("Ranohira-DSP link slack"), over=True)
    text += source_sentence(run, commit, header["layout"], parasitics, configuration)

    text += title("1 Summary")
    text += wrap(f"Every implemented link is timed through its own leg of the destination's select, "
                 f"at the slow corner with the functional constraints and the propagated clock tree. "
                 f"Every one of the {len(slacks)} links meets setup. Table 1 gives the summary.")
    text += table("Table 1. Link slack summary", ["Item", "Value"], [
        ["Links measured", f"{len(slacks)}"],
        ["Links with negative slack", "0"],
        ["Minimum slack", f"{worst_slack:.3f} ns, {worst_name} code {worst_code} ({worst_source})"],
        ["Worst path", f"from ``{start}``"],
        ["", f"to ``{end}``"],
    ])

    text += title("2 Links")
    text += wrap("Table 2 gives the worst setup slack of each link in ns, by destination and select "
                 "code, with the source named ahead of the slack. The last column is the minimum "
                 "over the destination's eight links.")
    rows = []
    for name, sources in links.items():
        cells = [f"{sources[code]} {slacks[(name, code)][1]:.3f}" for code in range(8)]
        rows.append([name, *cells, f"{min(slacks[(name, code)][1] for code in range(8)):.3f}"])
    text += table("Table 2. Worst setup slack by link (ns)",
                  ["Destination", *[str(code) for code in range(8)], "Minimum"], rows)
    return "\n".join(text).rstrip() + "\n"


def clock_document(run, commit, configuration, layout, parasitics, clocks, figures, offsets, limits,
                   settings, report):
    planned = settings["planned_skew"].split()
    insertion_max, skew_max = limits
    margins = []
    for (clock, corner), figure in figures.items():
        margins.append((insertion_max - figure["latest"], f"{clock} insertion delay at {corner}"))
        margins.append((skew_max - figure["skew"], f"{clock} skew at {corner}"))
    margin, closest = min(margins)

    text = [f".. generated by {GENERATOR} from {report}; do not edit", ""]
    text += title(configuration.title("Ranohira-DSP clock figures"), over=True)
    text += source_sentence(run, commit, layout, parasitics, configuration)

    text += title("1 Insertion delay and skew")
    text += wrap("Insertion delay is the late arrival of the rising edge, derates included, at every "
                 "flip-flop and SRAM clock pin of the clock, and skew is the latest less the "
                 "earliest. Clock gate pins are not counted. Every figure is within the limits of the "
                 "Ranohira-DSP core specification, Section 10, and the smallest margin is "
                 f"{abs(round(margin, 3)):.3f} ns, on the {closest}. Table 1 gives the figures.")
    rows = []
    for corner in CORNERS:
        for clock in clocks:
            figure = figures[(clock, corner)]
            rows.append([clock, corner, f"{figure['sinks']:,}", f"{figure['earliest']:.3f}",
                         f"{figure['latest']:.3f}", f"{figure['skew']:.3f}"])
    text += table("Table 1. Clock insertion delay and skew",
                  ["Clock", "Corner", "Sinks", "Earliest (ns)", "Latest (ns)", "Skew (ns)"], rows)

    text += wrap("Table 2 names the earliest and the latest sink of each clock.")
    rows = []
    for corner in CORNERS:
        for clock in clocks:
            figure = figures[(clock, corner)]
            rows.append([clock, corner, f"``{figure['earliest_pin']}``", f"``{figure['latest_pin']}``"])
    text += table("Table 2. Earliest and latest sinks",
                  ["Clock", "Corner", "Earliest sink", "Latest sink"], rows)

    text += title("2 SRAM capture registers")
    text += wrap("Each SRAM output drives one capture register. The capture registers of the "
                 "program SRAM and the data banks are clocked after the SRAM on purpose, as the "
                 "planned useful skew of the Ranohira-DSP core specification, Section 10, and those "
                 "of the tables are left to the tree builder. Table 3 gives the clock arrival at the "
                 "capture registers less that at the SRAM's A_CLK.")
    rows = []
    for corner in CORNERS:
        for sram, role in SRAMS.items():
            offset = offsets[(sram, corner)]
            plan = "yes" if sram in planned else "no"
            rows.append([role, corner, f"{offset['flops']}", f"{offset['min']:.3f}",
                         f"{offset['mean']:.3f}", f"{offset['max']:.3f}", plan])
    text += table("Table 3. Capture register clock after the SRAM's A_CLK",
                  ["SRAM", "Corner", "Registers", "Min (ns)", "Mean (ns)", "Max (ns)", "Planned skew"],
                  rows)
    return "\n".join(text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="writes the link slack and clock documents")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--grade", default="", help="speed grade in MHz, empty for release 1.0")
    parser.add_argument("--derivative", default="", help="derivative's name, such as compact")
    parser.add_argument("--link-report")
    parser.add_argument("--clock-report")
    parser.add_argument("--clock-parasitics", choices=sorted(CLOCK_PARASITICS), default="signoff")
    parser.add_argument("--clock-layout")
    parser.add_argument("--links", default=str(ROOT / "scripts" / "links.tcl"))
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.tcl"))
    parser.add_argument("--design")
    parser.add_argument("--out", default=str(ROOT / "doc"))
    args = parser.parse_args()

    if not re.fullmatch(r"r\d+", args.run):
        fail(f"run {args.run!r} is not a run name such as r04")
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        fail(f"commit {args.commit!r} is not an abbreviated or full commit hash")

    if args.grade and not re.fullmatch(r"\d+", args.grade):
        fail(f"grade {args.grade!r} is not a frequency in MHz such as 135")
    if args.derivative and not re.fullmatch(r"[a-z][a-z0-9]*", args.derivative):
        fail(f"derivative {args.derivative!r} is not a name such as compact")
    if args.grade and args.derivative:
        fail("a grade and a derivative are configurations of their own, so give one of them")

    # Defaults of the configuration's build folder and design file
    if args.grade:
        build, design = f"build/g{args.grade}", f"design_{args.grade}.json"
    elif args.derivative:
        build, design = f"build/{args.derivative}", f"design_{args.derivative}.json"
    else:
        build, design = "build", "design.json"
    args.link_report = args.link_report or f"{build}/reports/link_slack.txt"
    args.clock_report = args.clock_report or f"{build}/reports/clock.txt"
    args.clock_layout = args.clock_layout or f"{build}/pnr/6_eco.odb"
    design = args.design or str(ROOT / design)
    try:
        periods = {clock["port"]: float(clock["period_ns"])
                   for clock in json.loads(Path(design).read_text())["clocks"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the clocks of {design}: {error}")
    if "core_clk" not in periods:
        fail(f"{design} has no core_clk")
    clocks = list(periods)

    # A design file of another grade would put its period under this grade's title
    if args.grade and round(1000 / periods["core_clk"]) != int(args.grade):
        fail(f"{design} gives core_clk {periods['core_clk']:.3f} ns, which is not the "
             f"{args.grade} MHz grade")
    configuration = Configuration(args.grade, args.derivative, periods["core_clk"])

    try:
        links = expected_links(args.links)
        settings = dict(tcl_lines(SETTINGS_SCRIPT, args.config, args.grade, args.derivative))
        header, slacks, summary = parse_link_report(args.link_report, links)
        figures, offsets, limits = parse_clock_report(args.clock_report, clocks)
    except TableError as error:
        fail(str(error))

    link_text = link_document(args.run, args.commit, configuration, links, header, slacks, summary,
                              args.link_report)
    clock_text = clock_document(args.run, args.commit, configuration, args.clock_layout,
                                CLOCK_PARASITICS[args.clock_parasitics], clocks, figures, offsets,
                                limits, settings, args.clock_report)
    link_file = Path(args.out) / configuration.file_name("link_slack")
    clock_file = Path(args.out) / configuration.file_name("clock_figures")
    link_file.write_text(link_text)
    clock_file.write_text(clock_text)
    print(f"doc_tables: {link_file} ({len(slacks)} links) and {clock_file} "
          f"({len(figures)} clock figures) from run {args.run}, commit {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
