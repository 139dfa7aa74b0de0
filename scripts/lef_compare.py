#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : block size and pin shapes of two abstracts
# ============================================================================
"""Compare the macro size and every pin's direction and port shapes of two
LEF abstracts of the block. Antenna figures and obstructions, which follow
the routing inside the block, are not compared."""

import argparse
import re
import sys


def read_abstract(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        sys.exit(f"lef_compare: cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    if not size:
        sys.exit(f"lef_compare: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", body, re.S):
            shapes += [line.strip() for line in port.splitlines()
                       if line.strip().startswith(("LAYER", "RECT", "POLYGON"))]
        pins[match.group(1)] = (direction.group(1) if direction else None, shapes)
    if not pins:
        sys.exit(f"lef_compare: {path} has no pins")
    return size.group(1), pins


def main():
    parser = argparse.ArgumentParser(description="compares the size and pin shapes of two block abstracts")
    parser.add_argument("reference")
    parser.add_argument("abstract")
    args = parser.parse_args()

    size, pins = read_abstract(args.reference)
    other_size, other_pins = read_abstract(args.abstract)
    failures = []
    if size != other_size:
        failures.append(f"size {other_size}, reference {size}")
    for name in sorted(set(pins) | set(other_pins)):
        if name not in other_pins:
            failures.append(f"pin {name} is missing")
        elif name not in pins:
            failures.append(f"pin {name} is not in the reference")
        elif pins[name] != other_pins[name]:
            failures.append(f"pin {name} differs in direction or shapes")
    shapes = sum(len(shape_list) for _, shape_list in pins.values())
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(f"lef_compare: {len(failures)} differences from {args.reference}")
    print(f"lef_compare: size {size} and {len(pins)} pins ({shapes} shape lines) equal to {args.reference}")


if __name__ == "__main__":
    main()
