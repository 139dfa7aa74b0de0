#!/usr/bin/env python3
# ============================================================================
# clock_compare.py : insertion delay of two clock reports
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

HEADING = re.compile(r"^clock\s+corner\s+sinks\s+earliest\s+latest\s+skew\b")
LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+) / (\S+)$")


class ReportError(Exception):
    pass


def read_clocks(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None
    start = next((number for number, line in enumerate(lines) if HEADING.match(line)), None)
    if start is None:
        raise ReportError(f"{path} has no clock table")
    clocks = {}
    for number, line in enumerate(lines[start + 1:], start=start + 2):
        if not line.strip():
            break
        match = LINE.match(line)
        if not match:
            raise ReportError(f"{path} line {number}: cannot read {line.strip()!r}")
        clock, corner, sinks, earliest, latest, skew, _, _ = match.groups()
        if (clock, corner) in clocks:
            raise ReportError(f"{path} line {number}: {clock} at {corner} is given twice")
        clocks[(clock, corner)] = (int(sinks), float(earliest), float(latest), float(skew))
    if not clocks:
        raise ReportError(f"{path} has an empty clock table")
    return clocks


def table(caption, headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(*headings, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, *[line(heading) for heading in headings], rule,
            *[line(row) for row in rows], rule, ""]


def main():
    parser = argparse.ArgumentParser(description="compares the clock insertion delay of two clock reports")
    parser.add_argument("reference")
    parser.add_argument("revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)

    failures = []
    reports = []
    for path in (args.reference, args.revision):
        try:
            reports.append(read_clocks(path))
        except ReportError as error:
            failures.append(str(error))
    if len(reports) == 2:
        reference, revision = reports
        failures += [f"{clock} at {corner} is not in the revision" for clock, corner in reference
                     if (clock, corner) not in revision]
        failures += [f"{clock} at {corner} is not in the reference" for clock, corner in revision
                     if (clock, corner) not in reference]
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(f"clock_compare: {len(failures)} failure{'s' if len(failures) != 1 else ''}, so no report is written")

    rows = []
    for key in sorted(reference, key=lambda key: (key[0], key[1] != "slow", key[1])):
        before, after = reference[key], revision[key]
        rows.append((*key, before[0], after[0],
                     *[f"{value:.3f}" for position in (1, 2, 3) for value in (before[position], after[position])],
                     f"{after[2] - before[2]:+.3f}"))

    lines = ["Clock insertion against the reference", "=" * 37, ""]
    lines += [f"The insertion delay from each clock pin to its flip-flop and SRAM clock pins in {args.revision} "
              f"is given beside that in {args.reference}, in ns. The latest change is the revision's latest "
              f"sink less the reference's.", ""]
    lines += table("Table 1. Clock insertion by corner",
                   [("Clock", "Corner", "Sinks", "Sinks", "Earliest", "Earliest", "Latest", "Latest", "Skew", "Skew",
                     "Latest"),
                    ("\\", "", "reference", "revision", "reference", "revision", "reference", "revision",
                     "reference", "revision", "change")], rows)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))

    for row in rows:
        print(f"  {row[0]:<9} {row[1]:<5} earliest {row[4]} -> {row[5]}  latest {row[6]} -> {row[7]}  "
              f"skew {row[8]} -> {row[9]}")
    print(f"clock_compare: wrote {out}")


if __name__ == "__main__":
    main()
