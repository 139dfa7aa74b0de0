#!/usr/bin/env python3
# ============================================================================
# utilization.py : core utilization and cell counts of a DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from layout_files import LayoutFileError, lef_files, read_lef, read_text

ROOT = Path(__file__).resolve().parent.parent

# Cell kinds by name, first match first. Fill, decap, tap and antenna cells
# are found by their LEF class, and every other cell is logic.
CELL_KINDS = [
    ("scan flip-flops", r"_sdf"),
    ("flip-flops", r"_df"),
    ("latches", r"_dl[hl]"),
    ("clock gates", r"_s?lgcp"),
    ("buffers/inverters", r"_(buf|inv|clkbuf|clkinv|dlygate)"),
]
FILL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
KIND_ORDER = ["scan flip-flops", "flip-flops", "latches", "clock gates", "buffers/inverters",
              "antenna", "logic", "fill", "macros"]


def fail(message):
    sys.exit(f"utilization: {message}")








def classify(name, master):
    if master["class"] == "BLOCK":
        return "macros"
    if master["class"] == "ENDCAP" or master["subclass"] in FILL_CLASSES:
        return "fill"
    if master["subclass"] == "ANTENNACELL":
        return "antenna"
    for kind, pattern in CELL_KINDS:
        if re.search(pattern, name):
            return kind
    return "logic"


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not units or not components or not rows:
        fail(f"{path} has no UNITS, COMPONENTS or ROW statements")
    scale = float(units.group(1))

    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M)
    if len(cells) != int(components.group(1)):
        fail(f"{path} declares {components.group(1)} components and lists {len(cells)}")
    return scale, rows, [master for _, master in cells]


def core_area(rows, scale, sites):
    # The core is the bounding box of the rows, as the placer takes it
    left = bottom = right = top = None
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            fail(f"site {site} of the rows is in no LEF")
        x, y = int(x) / scale, int(y) / scale
        row_right = x + int(across) * int(step_x) / scale
        row_top = y + (int(up) - 1) * int(step_y) / scale + sites[site]
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = row_right if right is None else max(right, row_right)
        top = row_top if top is None else max(top, row_top)
    return (right - left) * (top - bottom)


def main():
    parser = argparse.ArgumentParser(description="reports area, utilization and cell counts of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.tcl"))
    args = parser.parse_args()

    if not Path(args.config).is_file():
        fail(f"{args.config} is missing")
    masters, sites = read_lef(lef_files(args.config))
    scale, rows, cell_masters = read_def(args.def_file)

    counts = {kind: 0 for kind in KIND_ORDER}
    areas = {kind: 0.0 for kind in KIND_ORDER}
    for name in cell_masters:
        if name not in masters:
            fail(f"{name} is in no LEF of {args.config}")
        kind = classify(name, masters[name])
        counts[kind] += 1
        areas[kind] += masters[name]["area"]

    core = core_area(rows, scale, sites)
    standard = sum(areas[kind] for kind in KIND_ORDER if kind not in ("fill", "macros"))
    utilization = (standard + areas["macros"]) / core

    print(f"Utilization of {args.def_file}")
    print()
    print(f"{'Area':<22}{'um2':>14}")
    print(f"{'core':<22}{core:>14,.1f}")
    print(f"{'macros':<22}{areas['macros']:>14,.1f}")
    print(f"{'standard cells':<22}{standard:>14,.1f}")
    print(f"{'fill, decap and tap':<22}{areas['fill']:>14,.1f}")
    print(f"{'utilization':<22}{100 * utilization:>12.1f} %")
    print()
    print(f"{'Kind':<22}{'Cells':>8}{'um2':>14}")
    for kind in KIND_ORDER:
        print(f"{kind:<22}{counts[kind]:>8,}{areas[kind]:>14,.1f}")
    print(f"{'all':<22}{sum(counts.values()):>8,}{sum(areas.values()):>14,.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutFileError as error:
        fail(str(error))
