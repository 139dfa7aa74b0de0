#!/usr/bin/env python3
# ============================================================================
# unit_map.py : picture of the routed layout coloured by unit
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

from layout_files import LayoutFileError, lef_files, read_lef, read_text

import klayout.db as kdb
import klayout.lay as klay

ROOT = Path(__file__).resolve().parent.parent

# Units by instance name prefix, first match first. The SRAMs take part in
# the tracing below only, as loads of their port logic.
UNIT_PREFIXES = [
    ("MAC0", r"u_execute\.u_mac_0\."),
    ("MAC1", r"u_execute\.u_mac_1\."),
    ("MAC2", r"u_execute\.u_mac_2\."),
    ("MAC3", r"u_execute\.u_mac_3\."),
    ("register file", r"u_execute\.u_register_file\."),
    ("ALUs", r"u_execute\.u_alu_[01]\."),
    ("load/store", r"u_execute\.u_load_store\.|u_bank[01]_ram\.u_macro$"),
    ("front end and CW", r"u_front_end\.|u_(program|table_a|table_b)_ram\.u_macro$"),
    ("streams", r"u_(sample|result)_fifo\."),
    ("host loader", r"u_host_loader\."),
    ("ring node", r"u_ring_node\.|u_ring_reset_sync\."),
    ("run control", r"u_run_control\.|u_command_receiver\.|u_status_sender\.|u_core_reset_sync\."),
]
UNITS = [unit for unit, _ in UNIT_PREFIXES]

# Cells that the layout tool adds to repair slew, load, fanout and hold, and
# the port buffers
REPAIR_NAMES = r"(rebuffer|fanout|load_slew|max_cap|max_length|hold|split|wire|input|output)\d+"
TIE_MASTERS = r"_tie(hi|lo)$"
SPARE_NAMES = r"spare_r\d+c\d+_"
FLOP_MASTERS = r"_s?df"

# RGB colours, units first
COLOURS = {
    "MAC0": 0xE6194B,
    "MAC1": 0xF58231,
    "MAC2": 0x911EB4,
    "MAC3": 0xF032E6,
    "register file": 0x4363D8,
    "ALUs": 0x3CB44B,
    "load/store": 0x42D4F4,
    "front end and CW": 0xE0B000,
    "streams": 0x469990,
    "host loader": 0x9A6324,
    "ring node": 0x000075,
    "run control": 0x800000,
    "clock tree": 0x303030,
    "buffers and ties": 0x9A9A9A,
    "spare pool": 0xA6FF00,
    "fill": 0xE4E4E4,
}
NEUTRAL = ["clock tree", "buffers and ties", "spare pool", "fill"]
BACKGROUND = 0xFFFFFF
INK = 0x101010

SRAM_NAMES = {
    "u_program_ram.u_macro": "PROGRAM",
    "u_table_a_ram.u_macro": "TABLE A",
    "u_table_b_ram.u_macro": "TABLE B",
    "u_bank0_ram.u_macro": "BANK 0",
    "u_bank1_ram.u_macro": "BANK 1",
}


def fail(message):
    sys.exit(f"unit_map: {message}")






# ============================================================================
# LEF and DEF
# ============================================================================


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not units or not die or not components or not nets:
        fail(f"{path} has no UNITS, DIEAREA, COMPONENTS or NETS section")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    cells = {}
    for entry in components.group(2).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not place:
            fail(f"{unescape(match.group(1))} in {path} is not placed")
        cells[unescape(match.group(1))] = {
            "master": match.group(2),
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale),
            "orient": place.group(4),
        }
    if len(cells) != int(components.group(1)):
        fail(f"{path} declares {components.group(1)} components and lists {len(cells)}")

    # Only the head of each net, up to its first property, names the pins
    connections = []
    for entry in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        head = re.split(r"\s\+\s|;", entry, maxsplit=1)
        pins = [(unescape(cell), pin) for cell, pin in
                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]) if cell != "PIN"]
        clock = re.search(r"\+\s+USE\s+CLOCK\b", entry.split("ROUTED", 1)[0]) is not None
        connections.append((clock, pins))
    return die_box, cells, connections


def cell_box(cell, master):
    width, height = master["size"]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = cell["origin"]
    return x, y, x + width, y + height


# ============================================================================
# Units
# ============================================================================
def named_unit(name):
    for unit, pattern in UNIT_PREFIXES:
        if re.match(pattern, name):
            return unit
    if name.startswith("u_"):
        fail(f"{name} belongs to no unit, so the unit table misses a prefix")
    return None


def classify(cells, masters, connections):
    clock_drivers = set()
    for clock, pins in connections:
        if clock:
            for cell, pin in pins:
                if cell in cells and pin in masters[cells[cell]["master"]]["outputs"]:
                    clock_drivers.add(cell)

    kinds = {}
    for name, cell in cells.items():
        master = masters[cell["master"]]
        if master["class"] == "BLOCK":
            kinds[name] = "sram"
        elif re.match(SPARE_NAMES, name):
            kinds[name] = "spare pool"
        elif master["class"] == "ENDCAP" or master["subclass"] in ("SPACER", "WELLTAP", "ANTENNACELL"):
            kinds[name] = "fill"
        elif re.search(TIE_MASTERS, cell["master"]):
            kinds[name] = "buffers and ties"
        elif named_unit(name):
            kinds[name] = "unit"
        elif name in clock_drivers:
            kinds[name] = "clock tree"
        elif re.fullmatch(REPAIR_NAMES, name):
            kinds[name] = "buffers and ties"
        else:
            kinds[name] = "logic"
    return kinds


def trace_units(cells, masters, connections, kinds):
    loads = defaultdict(set)
    drivers = defaultdict(set)
    for clock, pins in connections:
        if clock:
            continue
        sources = [cell for cell, pin in pins if pin in masters[cells[cell]["master"]]["outputs"]]
        sinks = [cell for cell, pin in pins if pin not in masters[cells[cell]["master"]]["outputs"]]
        for source in sources:
            loads[source].update(sinks)
            for sink in sinks:
                drivers[sink].add(source)

    labels = {name: named_unit(name) for name, kind in kinds.items() if kind in ("unit", "sram")}
    open_kinds = ("logic", "buffers and ties")

    def vote(neighbours):
        counts = Counter(labels[neighbour] for neighbour in neighbours if neighbour in labels)
        return max(counts, key=lambda unit: (counts[unit], -UNITS.index(unit)))

    # Backwards from the registers and SRAMs, each cell takes the unit that
    # most of its labelled loads have, nearest loads first
    frontier = set(labels)
    while frontier:
        candidates = {driver for cell in frontier for driver in drivers[cell]
                      if driver not in labels and kinds[driver] in open_kinds}
        found = {cell: vote(loads[cell]) for cell in candidates}
        labels.update(found)
        frontier = set(found)

    # Forwards for what drives only ports
    frontier = set(labels)
    while frontier:
        candidates = {load for cell in frontier for load in loads[cell]
                      if load not in labels and kinds[load] in open_kinds}
        found = {cell: vote(drivers[cell]) for cell in candidates}
        labels.update(found)
        frontier = set(found)
    return labels


# ============================================================================
# Figures
# ============================================================================
def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def unit_figures(cells, masters, kinds, labels):
    members = defaultdict(list)
    for name, kind in kinds.items():
        if kind in ("unit", "logic") and name in labels:
            members[labels[name]].append(name)

    figures = {}
    for unit in UNITS:
        names = members.get(unit, [])
        if not names:
            fail(f"no cell of {unit} was found")
        boxes = [cell_box(cells[name], masters[cells[name]["master"]]) for name in names]
        centres_x = [(box[0] + box[2]) / 2 for box in boxes]
        centres_y = [(box[1] + box[3]) / 2 for box in boxes]
        figures[unit] = {
            "cells": len(names),
            "flops": sum(1 for name in names if re.search(FLOP_MASTERS, cells[name]["master"])),
            "area": sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes),
            "box": (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes)),
            "inner": (percentile(centres_x, 0.05), percentile(centres_y, 0.05),
                      percentile(centres_x, 0.95), percentile(centres_y, 0.95)),
            "centroid": (sum(centres_x) / len(names), sum(centres_y) / len(names)),
        }
    return figures


def print_figures(def_file, figures, kinds, labels):
    print(f"Units of {def_file}, in um")
    print()
    print(f"{'Unit':<18}{'Cells':>7}{'Flops':>7}{'Area (um2)':>12}   "
          f"{'Bounding box':<27}  {'90 % of cells':<27}  Centroid")
    for unit in UNITS:
        figure = figures[unit]
        box = "({:.0f}, {:.0f}) ({:.0f}, {:.0f})".format(*figure["box"])
        inner = "({:.0f}, {:.0f}) ({:.0f}, {:.0f})".format(*figure["inner"])
        centroid = "({:.0f}, {:.0f})".format(*figure["centroid"])
        print(f"{unit:<18}{figure['cells']:>7,}{figure['flops']:>7,}{figure['area']:>12,.0f}   "
              f"{box:<27}  {inner:<27}  {centroid}")
    print()
    unassigned = sum(1 for name, kind in kinds.items() if kind == "logic" and name not in labels)
    counts = Counter(kind for kind in kinds.values())
    print(f"{'clock tree':<18}{counts['clock tree']:>7,}")
    print(f"{'buffers and ties':<18}{counts['buffers and ties']:>7,}")
    if counts["spare pool"]:
        print(f"{'spare pool':<18}{counts['spare pool']:>7,}")
    print(f"{'fill':<18}{counts['fill']:>7,}")
    print(f"{'logic of no unit':<18}{unassigned:>7,}")
    print()
    print("Boxes are (left, bottom) (right, top). The 90 % box holds the cell centres from the")
    print("5th to the 95th percentile in each axis, and the centroid is their mean. Buffers,")
    print(f"ties, the clock tree{', the spare pool' if counts['spare pool'] else ''} and fill count in no unit.")


# ============================================================================
# Picture
# ============================================================================
def text_region(generator, dbu, string, height):
    # The kit's stick font is 0.8 um tall at magnification 1
    return generator.text(string, dbu, height / 0.8)


def draw(cells, masters, kinds, labels, die, def_file, image_file, width):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("unit_map")
    generator = kdb.TextGenerator.default_generator()
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    margin = 20.0
    text_height = 24.0

    layers = {}
    for number, group in enumerate(NEUTRAL[::-1] + UNITS, start=1):
        layers[group] = layout.layer(number, 0)
    frame_layer = layout.layer(100, 0)
    ink_layer = layout.layer(101, 0)

    # Cells
    for name, kind in kinds.items():
        if kind == "sram":
            continue
        if kind in ("unit", "logic"):
            group = labels.get(name, "buffers and ties")
        else:
            group = kind
        top.shapes(layers[group]).insert(kdb.DBox(*cell_box(cells[name], masters[cells[name]["master"]])))

    # Die and SRAM outlines
    top.shapes(frame_layer).insert(kdb.DBox(*die))
    for name, label in SRAM_NAMES.items():
        if name not in cells:
            fail(f"SRAM {name} is not in the layout")
        box = kdb.DBox(*cell_box(cells[name], masters[cells[name]["master"]]))
        top.shapes(frame_layer).insert(box)
        text = text_region(generator, layout.dbu, label, 1.4 * text_height)
        shift = box.center() - text.bbox().to_dtype(layout.dbu).center()
        top.shapes(ink_layer).insert(text.moved(shift.to_itype(layout.dbu)))

    # Legend, in columns under the die
    # The spare pool has a legend entry only where the layout holds one
    present = set(kinds.values())
    entries = UNITS + [group for group in NEUTRAL if group != "spare pool" or group in present]
    columns = 4
    rows = -(-len(entries) // columns)
    column_width = die_width / columns
    row_pitch = 1.7 * text_height
    for index, group in enumerate(entries):
        left = die[0] + (index // rows) * column_width
        top_edge = die[1] - 2 * margin - (index % rows) * row_pitch
        swatch = kdb.DBox(left, top_edge - text_height, left + 1.6 * text_height, top_edge)
        top.shapes(layers[group]).insert(swatch)
        top.shapes(frame_layer).insert(swatch)
        text = text_region(generator, layout.dbu, group.upper(), text_height)
        shift = kdb.DVector(swatch.right + 0.8 * text_height, swatch.bottom) \
            - kdb.DVector(text.bbox().to_dtype(layout.dbu).p1)
        top.shapes(ink_layer).insert(text.moved(shift.to_itype(layout.dbu)))
    legend_bottom = die[1] - 2 * margin - (rows - 1) * row_pitch - text_height

    view = klay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for group, layer in layers.items():
        add_layer(view, layout, layer, COLOURS[group], filled=True)
    add_layer(view, layout, frame_layer, INK, filled=False)
    add_layer(view, layout, ink_layer, INK, filled=True)
    view.max_hier()

    target = kdb.DBox(die[0] - margin, legend_bottom - margin, die[2] + margin, die[3] + margin)
    height = round(width * target.height() / target.width())
    pixels = view.get_pixels_with_options(width, height, 2, 1, 0, target)
    write_indexed_png(image_file, pixels, f"generated by scripts/unit_map.py from {def_file}")
    return width, height


def add_layer(view, layout, layer, colour, filled):
    info = layout.get_info(layer)
    properties = klay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 0 if filled else 2
    view.insert_layer(view.end_layers(), properties)


# Written as an indexed PNG, which is a fraction of the size of the RGB one,
# since the picture holds only the colours of the table above
def write_indexed_png(path, pixels, comment):
    width, height = pixels.width(), pixels.height()
    palette = {}
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        for x in range(width):
            colour = pixels.pixel(x, y) & 0xFFFFFF
            if colour not in palette:
                if len(palette) == 256:
                    fail("the picture holds more than 256 colours")
                palette[colour] = len(palette)
            rows.append(palette[colour])

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    colours = b"".join(struct.pack(">I", colour)[1:] for colour in palette)
    data = (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", colours)
            + chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1"))
            + chunk(b"IDAT", zlib.compress(bytes(rows), 9))
            + chunk(b"IEND", b""))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description="draws the routed layout coloured by unit")
    parser.add_argument("def_file")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.tcl"))
    args = parser.parse_args()

    if not Path(args.config).is_file():
        fail(f"{args.config} is missing")
    masters, _ = read_lef(lef_files(args.config))
    die, cells, connections = read_def(args.def_file)
    for name, cell in cells.items():
        if cell["master"] not in masters:
            fail(f"{name} is a {cell['master']}, which is in no LEF of {args.config}")
    for clock, pins in connections:
        for cell, pin in pins:
            if cell not in cells:
                fail(f"net pin {cell}/{pin} names no component")

    kinds = classify(cells, masters, connections)
    for name, kind in kinds.items():
        if kind in ("unit", "logic") and not masters[cells[name]["master"]]["outputs"]:
            fail(f"{cells[name]['master']} of {name} has no output pin in its LEF")
    labels = trace_units(cells, masters, connections, kinds)
    figures = unit_figures(cells, masters, kinds, labels)
    print_figures(args.def_file, figures, kinds, labels)

    width, height = draw(cells, masters, kinds, labels, die, args.def_file, args.image, args.width)
    print()
    print(f"Picture {args.image}, {width} x {height} px, {Path(args.image).stat().st_size:,} bytes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutFileError as error:
        fail(str(error))
