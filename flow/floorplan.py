#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline and macro places from the netlist
# ============================================================================

import argparse
import json
import math
import re
import sys

# role, instance pattern, kind of SRAM, orientation
MACRO_PLAN = [
    ("program", r"u_program_ram[./]u_macro$", "program", "R0"),
    ("table_a", r"u_table_a_ram[./]u_macro$", "table", "R0"),
    ("table_b", r"u_table_b_ram[./]u_macro$", "table", "R0"),
    ("bank0", r"u_bank0_ram[./]u_macro$", "bank", "MX"),
    ("bank1", r"u_bank1_ram[./]u_macro$", "bank", "MX"),
]

# Release 1.0's SRAM of each kind, which the settings may change
SRAM_MASTERS = {
    "program": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "table": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bank": "RM_IHPSG13_1P_512x32_c2_bm_bist",
}


def role_masters(pairs):
    """Master of each role, from KIND MASTER pairs over release 1.0's"""
    kinds = dict(SRAM_MASTERS)
    pairs = list(pairs or [])
    if len(pairs) % 2:
        sys.exit(f"floorplan.py: SRAM kinds and masters do not pair up: {pairs}")
    for kind, master in zip(pairs[0::2], pairs[1::2]):
        if kind not in kinds:
            sys.exit(f"floorplan.py: no SRAM kind {kind}")
        kinds[kind] = master
    return {role: kinds[kind] for role, _, kind, _ in MACRO_PLAN}

# DEF name of each OpenDB orientation used here
DEF_ORIENT = {"R0": "N", "MX": "FS"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_instances(netlist, masters):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    instances = []
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def derive(args):
    sizes = read_lef_sizes(args.lef)
    scan_map = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))
    instances = read_instances(args.netlist, sizes)
    if not instances:
        sys.exit(f"floorplan.py: no cell of the given LEF files in {args.netlist}")

    site_w, row_h = args.site

    # Cell and macro area
    macro_area = 0.0
    flops = other = 0
    flop_area = other_area = 0.0
    macros = {}
    for master, name in instances:
        width, height = sizes[scan_map.get(master, master)]
        if height > row_h + 1e-6:
            macro_area += width * height
            macros[name] = master
        elif master in scan_map:
            flops += 1
            flop_area += width * height
        else:
            other += 1
            other_area += width * height
    cell_area = flop_area + other_area

    # Core from utilization, die from aspect ratio and margin
    core_area = (cell_area + macro_area) / args.utilization
    margin = args.margin
    aspect = args.aspect
    b = -2.0 * margin * (1.0 + aspect)
    c = 4.0 * margin * margin - core_area
    die_h = (-b + math.sqrt(b * b - 4.0 * aspect * c)) / (2.0 * aspect)
    die_w = aspect * die_h

    # The tool puts the core's corner on the site and row grid from the die's origin
    margin_x = round(snap_up(margin, site_w), 3)
    margin_y = round(snap_up(margin, row_h), 3)
    core_w = round(snap_down(die_w - 2 * margin, site_w), 3)
    core_h = round(snap_down(die_h - 2 * margin, row_h), 3)

    # A kept outline replaces the sized one: the die as given, and the core
    # inside it by the same margins, which must fall on the site and row grid
    if args.outline:
        die_w, die_h = args.outline
        core_w = round(die_w - 2 * margin_x, 3)
        core_h = round(die_h - 2 * margin_y, 3)
        for size, grid, what in ((core_w, site_w, "width"), (core_h, row_h, "height")):
            if abs(size / grid - round(size / grid)) > 1e-6:
                sys.exit(f"floorplan.py: the kept outline leaves a core {what} of {size} um, "
                         f"off the {grid} um grid")
    core = [margin_x, margin_y, round(margin_x + core_w, 3), round(margin_y + core_h, 3)]
    die = [0.0, 0.0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3)]

    # Macros
    masters = role_masters(getattr(args, "sram", None))
    found = {}
    for role, pattern, _, orient in MACRO_PLAN:
        master = masters[role]
        hits = [name for name, m in macros.items() if m == master and re.search(pattern, name)]
        if len(hits) != 1:
            sys.exit(f"floorplan.py: expected one {master} named like {pattern}, found {hits}")
        found[role] = hits[0]

    centre = (core[0] + core[2]) / 2.0
    lly, ury = core[1], core[3]

    def row_floor(y):
        return round(snap_down(y, row_h, lly), 3)

    place = {}
    width, height = sizes[masters["program"]]
    x = round(snap_down(centre - width / 2.0, site_w), 3)
    place["program"] = (x, row_floor(ury - height))
    channels = {"table_a": args.channel[0], "table_b": args.channel[-1]}
    for role, above in (("table_a", "program"), ("table_b", "table_a")):
        width, height = sizes[masters[role]]
        place[role] = (x, row_floor(place[above][1] - channels[role] - height))
    width, height = sizes[masters["bank0"]]
    place["bank0"] = (round(snap_down(centre - args.bank_gap / 2.0 - width, site_w), 3), lly)
    place["bank1"] = (round(snap_up(centre + args.bank_gap / 2.0, site_w), 3), lly)

    plan = {"die": die, "core": core, "site": [site_w, row_h], "macros": []}
    for role, pattern, _, orient in MACRO_PLAN:
        master = masters[role]
        width, height = sizes[master]
        x, y = place[role]
        plan["macros"].append({
            "role": role, "name": found[role], "master": master, "orient": orient,
            "def_orient": DEF_ORIENT[orient], "box": [x, y, round(x + width, 3), round(y + height, 3)],
            "pins_up": orient == "MX"})

    figures = {
        "flops": flops, "flop_area": flop_area, "other_cells": other, "other_area": other_area,
        "cell_area": cell_area, "macro_area": macro_area, "core_area_target": core_area,
        "die_exact": [die_w, die_h], "core_area": core_w * core_h,
        "utilization": (cell_area + macro_area) / (core_w * core_h),
    }
    plan["figures"] = figures
    return plan


def keepouts(plan, side, pin_side):
    boxes = []
    core = plan["core"]
    for macro in plan["macros"]:
        x1, y1, x2, y2 = macro["box"]
        below = pin_side if not macro["pins_up"] else side
        above = pin_side if macro["pins_up"] else side
        box = [max(core[0], x1 - side), max(core[1], y1 - below),
               min(core[2], x2 + side), min(core[3], y2 + above)]
        boxes.append((macro["name"], [round(v, 3) for v in box]))
    return boxes


def channel_blockages(plan, args):
    """Channels C1 and C2 below the capture rows under the upper SRAM's pins"""
    if args.channel_blockage == "none":
        return []
    boxes = {m["role"]: m["box"] for m in plan["macros"]}
    result = []
    for upper, lower in (("program", "table_a"), ("table_a", "table_b")):
        top = boxes[upper][1] - args.capture_depth
        bottom = boxes[lower][3] + args.keepout
        if top > bottom:
            result.append([boxes[upper][0], round(bottom, 3), boxes[upper][2], round(top, 3)])
    return result


def report(plan, args, out):
    figures = plan["figures"]
    die, core = plan["die"], plan["core"]
    exact_w, exact_h = figures["die_exact"]
    lines = [
        "Outline",
        f"  {'scan flip-flops':34s} {figures['flops']:6d} cells {figures['flop_area']:12,.0f} um2",
        f"  {'other cells':34s} {figures['other_cells']:6d} cells {figures['other_area']:12,.0f} um2",
        f"  {'standard cells':34s} {'':12s} {figures['cell_area']:12,.0f} um2",
        f"  {'macros':34s} {'':12s} {figures['macro_area']:12,.0f} um2",
        f"  {f'core at {100 * args.utilization:.0f} % utilization':34s} {'':12s} "
        f"{figures['core_area_target']:12,.0f} um2",
        f"  {'die kept' if args.outline else f'die at {args.aspect:g} : 1, {args.margin:g} um margin':34s}"
        f" {exact_w:9.2f} x {exact_h:7.2f} um",
        f"  {'die on the site and row grid':34s} {die[2]:9.2f} x {die[3]:7.2f} um",
        f"  {'core':34s} {core[2] - core[0]:9.2f} x {core[3] - core[1]:7.2f} um at ({core[0]:g}, {core[1]:g})",
        f"  {'core area':34s} {'':12s} {figures['core_area']:12,.0f} um2",
        f"  {'utilization':34s} {100 * figures['utilization']:9.2f} %",
        "",
        "Macros",
    ]
    for macro in plan["macros"]:
        x1, y1, x2, y2 = macro["box"]
        lines.append(f"  {macro['role']:8s} {macro['name']:24s} {macro['def_orient']:3s}"
                     f" ({x1:8.2f}, {y1:8.2f}) to ({x2:8.2f}, {y2:8.2f})")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        open(out, "w").write(text)


def write_tcl(plan, args, path):
    die, core = plan["die"], plan["core"]
    lines = [
        f"initialize_floorplan -site {args.site_name} \\",
        f"  -die_area {{{' '.join(f'{v:g}' for v in die)}}} \\",
        f"  -core_area {{{' '.join(f'{v:g}' for v in core)}}}",
        "",
    ]
    for macro in plan["macros"]:
        x1, y1 = macro["box"][:2]
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{x1:g} {y1:g}}}"
                     f" -orientation {macro['orient']} -exact")
    lines.append("")
    for name, box in keepouts(plan, args.keepout, args.pin_keepout):
        lines.append(f"create_blockage -region {{{' '.join(f'{v:g}' for v in box)}}} -inst {{{name}}}")
    for box in channel_blockages(plan, args):
        lines.append(f"create_blockage -region {{{' '.join(f'{v:g}' for v in box)}}} -soft")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="outline and macro places")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-map", nargs="+", default=[])
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die to keep, in place of the one sized from the netlist")
    parser.add_argument("--margin", type=float, default=25.0)
    parser.add_argument("--channel", type=float, nargs="+", default=[90.0],
                        help="width of channel C1, and of C2 where it differs")
    parser.add_argument("--bank-gap", type=float, default=80.0)
    parser.add_argument("--keepout", type=float, default=5.0)
    parser.add_argument("--pin-keepout", type=float, default=10.0)
    parser.add_argument("--channel-blockage", choices=["none", "soft"], default="none",
                        help="soft placement blockage over each channel below its capture rows")
    parser.add_argument("--capture-depth", type=float, default=20.0,
                        help="depth under an SRAM's pin edge left to its capture registers")
    parser.add_argument("--sram", nargs="+", metavar="KIND MASTER",
                        help="SRAM of each kind (program, table, bank) where it is not release 1.0's")
    parser.add_argument("--site", type=float, nargs=2, default=[0.48, 3.78])
    parser.add_argument("--site-name", default="CoreSite")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    plan = derive(args)
    plan["keepouts"] = [box for _, box in keepouts(plan, args.keepout, args.pin_keepout)]
    report(plan, args, args.report)
    write_tcl(plan, args, args.tcl)
    json.dump(plan, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
