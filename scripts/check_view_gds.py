#!/usr/bin/env python3
# =============================================================================
# check_view_gds.py : reads the hand-off GDS back
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def lef_size(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}$", text, re.M | re.S)
    if not body:
        return None
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body.group(1), re.M)
    return (float(size.group(1)), float(size.group(2))) if size else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", default="", help="RTL top name, which no cell may keep")
    args = parser.parse_args()

    problems = []
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        problems.append(f"cannot read {args.gds}: {error}")

    if not problems:
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            problems.append(f"{args.gds} has the top cells {', '.join(tops) or 'none'}, not {args.top}")
        if args.old and args.old != args.top and layout.cell(args.old) is not None:
            problems.append(f"{args.gds} still has a cell named {args.old}")

        # Nothing may stand outside the abstract's outline
        size = lef_size(args.lef, args.top)
        top = layout.cell(args.top)
        if size is None:
            problems.append(f"{args.lef} gives no SIZE of a macro {args.top}")
        elif top is not None:
            box = top.dbbox()
            outline = kdb.DBox(0, 0, *size)
            print(f"gds: top cell {args.top}, {layout.cells()} cells, {box.width():.2f} x {box.height():.2f} um"
                  f" in the LEF's {size[0]:.2f} x {size[1]:.2f} um")
            if not outline.contains(box.p1) or not outline.contains(box.p2):
                problems.append(f"the shapes of {args.top} reach {box}, outside the LEF's outline {outline}")

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        count = "1 problem" if len(problems) == 1 else f"{len(problems)} problems"
        print(f"views check gds: failed, {count}")
        return 1
    print("views check gds: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
