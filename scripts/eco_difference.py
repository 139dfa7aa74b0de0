#!/usr/bin/env python3
# ============================================================================
# eco_difference.py : cells an ECO adds in a synthesized netlist
# ============================================================================
"""Count the cells that an ECO adds to a synthesized netlist.

In each netlist a cell counts when every register or macro that its output
reaches, through combinational cells, is one of the ECO's registers or one of
the existing registers whose input the ECO changed. Logic that the ECO shares
with the released design reaches other registers too and is not counted. The
difference is the count in the ECO's netlist less the count in the base.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = {"master": match.group(1), "pins": {}}
                cells[match.group(2).lstrip("\\").strip()] = current
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                current["pins"][match.group(1)] = match.group(2).strip()
            elif line.strip() == ");":
                current = None
    return cells


def is_sequential(master):
    return "df" in master or master.startswith("RM_IHPSG13") or "gcp" in master


def count(path, patterns, required):
    cells = read_netlist(path)
    if not cells:
        sys.exit(f"eco_difference: no cells read from {path}")
    targets = {name for name in cells if any(pattern.fullmatch(name) for pattern in patterns)}
    if required and not targets:
        sys.exit(f"eco_difference: no register of {path} matches the patterns")

    loads = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)

    # Registers and macros that each combinational cell reaches
    reach = {}

    def reached(name):
        if name in reach:
            return reach[name]
        reach[name] = set()
        found = set()
        for pin, net in cells[name]["pins"].items():
            if pin not in OUTPUT_PINS:
                continue
            for load in loads.get(net, []):
                if is_sequential(cells[load]["master"]):
                    found.add(load)
                else:
                    found |= reached(load)
        reach[name] = found
        return found

    counted = [name for name in targets]
    for name, cell in cells.items():
        if name not in targets and not is_sequential(cell["master"]):
            ends = reached(name)
            if ends and ends <= targets:
                counted.append(name)
    registers = sum(1 for name in counted if is_sequential(cells[name]["master"]))
    print(f"{path}: {len(targets)} registers named, {len(counted)} cells serve only them "
          f"({registers} registers, {len(counted) - registers} logic cells)")
    return registers, len(counted) - registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the ECO's synthesized netlist")
    parser.add_argument("--base", required=True, help="the released synthesized netlist")
    parser.add_argument("--register", action="append", required=True,
                        help="pattern of a register that the ECO adds or whose input it changes")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    patterns = [re.compile(pattern) for pattern in args.register]
    eco_registers, eco_logic = count(args.netlist, patterns, True)
    base_registers, base_logic = count(args.base, patterns, False)
    registers = eco_registers - base_registers
    logic = eco_logic - base_logic
    print(f"synthesized difference: {registers + logic} cells ({registers} registers, {logic} logic cells)")


if __name__ == "__main__":
    main()
