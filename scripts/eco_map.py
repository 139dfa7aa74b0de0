#!/usr/bin/env python3
# ============================================================================
# eco_map.py : picture of an ECO's cells on its start layout
# ============================================================================
"""Draw the layout's cells in grey, the SRAMs darker, and the cells that the
ECO added in red, each as a square large enough to see at the picture's
width. Cells of the start layout that moved are drawn in blue, and with
--rewired those whose pins the ECO joined to other nets in orange, such as
the spare cells of a metal-only change. Fill cells are left out."""

import argparse
import re
import sys

from layout_files import LayoutFileError, lef_files, read_lef, read_text
from png_scale import write_png

WHITE, LIGHT, DARK, RED, BLUE = (255, 255, 255), (200, 200, 200), (110, 110, 110), (220, 20, 20), (30, 60, 220)
ORANGE = (240, 130, 0)


def read_components(path):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not die or not components:
        sys.exit(f"eco_map: {path} has no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    cells = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         components.group(2)):
        if "_fill_" not in master:
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    if not cells:
        sys.exit(f"eco_map: no placed cells in {path}")
    return [int(value) / scale for value in die.groups()], cells


def read_connections(path):
    """Net of each cell pin in the NETS section"""
    text = read_text(path, "DEF")
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"eco_map: {path} has no NETS section")
    pins = {}
    for entry in re.split(r"\n\s*-\s+", nets.group(1))[1:]:
        name = entry.split(None, 1)[0]
        head = entry.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst != "PIN":
                pins[(inst.replace("\\", ""), pin)] = name
    return pins


def main():
    parser = argparse.ArgumentParser(description="draws an ECO's cells on its start layout")
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("--image", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--rewired", action="store_true", help="mark the cells whose pins changed nets")
    args = parser.parse_args()

    try:
        masters, _ = read_lef(lef_files(args.config))
    except LayoutFileError as error:
        sys.exit(f"eco_map: {error}")
    die, start = read_components(args.start_def)
    _, eco = read_components(args.eco_def)

    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    pixels = [[WHITE] * args.width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        columns = range(max(0, int((x0 - die[0]) * scale)), min(args.width, int((x1 - die[0]) * scale) + 1))
        for row in range(max(0, int((y0 - die[1]) * scale)), min(height, int((y1 - die[1]) * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in columns:
                line[column] = colour

    changed = set()
    if args.rewired:
        before, after = read_connections(args.start_def), read_connections(args.eco_def)
        changed = {inst for inst, pin in set(before) | set(after) if before.get((inst, pin)) != after.get((inst, pin))}

    added, moved, rewired = [], [], []
    for name, (master, x, y) in eco.items():
        if master not in masters:
            sys.exit(f"eco_map: no LEF of {master}")
        width, cell_height = masters[master]["size"]
        if name not in start:
            added.append((x + width / 2, y + cell_height / 2))
        elif start[name][1:] != (x, y):
            moved.append((x + width / 2, y + cell_height / 2))
        elif name in changed:
            rewired.append((x + width / 2, y + cell_height / 2))
        fill(x, y, x + width, y + cell_height, DARK if master.startswith("RM_") else LIGHT)
    marker = 3 / scale
    for points, colour in ((moved, BLUE), (rewired, ORANGE), (added, RED)):
        for x, y in points:
            fill(x - marker, y - marker, x + marker, y + marker, colour)

    write_png(args.image, args.width, height, 2, [[value for pixel in line for value in pixel] for line in pixels])
    print(f"eco_map: {args.image}, {len(added)} cells added, {len(moved)} start cells moved"
          + (f", {len(rewired)} rewired" if args.rewired else ""))


if __name__ == "__main__":
    main()
