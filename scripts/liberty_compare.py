#!/usr/bin/env python3
# ============================================================================
# liberty_compare.py : arcs that differ between two timing models
# ============================================================================
"""Compare the timing arcs of two Liberty models of the block.

Each arc (pin, related pin, timing type, table) is taken at the largest
value of its table. Arcs that differ by more than the threshold are listed,
largest change first, and the rest are summed up.
"""

import argparse
import re
import sys

ARC = re.compile(r'pin\s*\(\s*"?([^")]+)"?\s*\)'
                 r'|related_pin\s*:\s*"?([^";]+)"?\s*;'
                 r'|timing_type\s*:\s*"?(\w+)"?'
                 r'|(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*values\s*\(([^;]*)\)')


def read_arcs(path):
    arcs = {}
    pin = related = timing_type = None
    with open(path) as model:
        text = model.read()
    for match in ARC.finditer(text):
        if match.group(1):
            pin, related, timing_type = match.group(1), None, None
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            timing_type = match.group(3)
        else:
            values = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", match.group(5))]
            arcs[(pin, related, timing_type, match.group(4))] = max(values)
    if not arcs:
        sys.exit(f"liberty_compare: no timing arcs read from {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.005, help="ns")
    args = parser.parse_args()

    before = read_arcs(args.before)
    after = read_arcs(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        sys.exit(f"liberty_compare: the models have different arcs, such as {missing[0]}")

    changes = sorted(((after[arc] - before[arc], arc) for arc in before), key=lambda item: -abs(item[0]))
    listed = [(change, arc) for change, arc in changes if abs(change) > args.threshold]
    for change, (pin, related, timing_type, table) in listed:
        print(f"{change:+.4f}  {pin:<18} {related or '':<10} {timing_type or '':<20} {table}")
    rest = max((abs(change) for change, arc in changes if abs(change) <= args.threshold), default=0.0)
    print(f"{len(before)} arcs, {len(listed)} changed by more than {args.threshold} ns, the others by {rest:.4f} ns at most")


if __name__ == "__main__":
    main()
