#!/usr/bin/env python3
# =============================================================================
# pin_table.py : block pins by edge from the routed DEF
# =============================================================================

import argparse
import re
import sys
import textwrap
from collections import defaultdict


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", entry)
        if not head:
            fail(f"cannot parse the pin entry: {entry.splitlines()[0]}")
        name, direction, use = head.groups()
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", entry)
        if not layers or not place:
            fail(f"pin {name} has no shape or no position")
        origin_x, origin_y = (int(value) / scale for value in place.groups()[:2])
        shapes = [(layer, [int(value) / scale for value in box]) for layer, *box in layers]
        pins.append({"name": name, "direction": direction, "use": use,
                     "x": origin_x, "y": origin_y, "shapes": shapes})
    if len(pins) != int(section.group(1)):
        fail(f"read {len(pins)} pins where the DEF declares {section.group(1)}")
    return die_box, pins


def edge_of(pin, die_box):
    x_low, y_low, x_high, y_high = die_box
    distances = {"west": pin["x"] - x_low, "east": x_high - pin["x"],
                 "south": pin["y"] - y_low, "north": y_high - pin["y"]}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        fail(f"pin {pin['name']} is {distances[edge]:.2f} um inside the {edge} edge")
    return edge


def bus_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--grade", default="", help="speed grade in MHz, empty for release 1.0")
    parser.add_argument("--derivative", default="", help="derivative's name, such as compact")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        fail(f"{arguments.commit} is not a commit")
    if arguments.grade and not re.fullmatch(r"\d+", arguments.grade):
        fail(f"{arguments.grade} is not a speed grade in MHz")
    if arguments.derivative and not re.fullmatch(r"[a-z][a-z0-9]*", arguments.derivative):
        fail(f"{arguments.derivative} is not a derivative's name such as compact")
    if arguments.grade and arguments.derivative:
        fail("a grade and a derivative are configurations of their own, so give one of them")

    die_box, pins = read_pins(arguments.def_file)

    # Signal pins, one row a bus and edge
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, bit = bus_key(pin["name"])
        layers = sorted({layer for layer, _ in pin["shapes"]})
        groups[(edge_of(pin, die_box), base, pin["direction"], ",".join(layers))].append((bit, pin))

    order = {"south": 0, "west": 1, "east": 2, "north": 3}
    rows = []
    for (edge, base, direction, layers), members in sorted(
            groups.items(), key=lambda item: (order[item[0][0]], min(
                p["x"] if item[0][0] in ("south", "north") else p["y"] for _, p in item[1]))):
        bits = sorted(bit for bit, _ in members if bit is not None)
        if bits and len(bits) != len(members):
            fail(f"{base} mixes a bus and a single pin on the {edge} edge")
        if bits and bits != list(range(bits[0], bits[-1] + 1)):
            fail(f"bus {base} on the {edge} edge has gaps")
        name = f"{base}[{bits[-1]}:{bits[0]}]" if bits else base
        along = sorted((p["x"] if edge in ("south", "north") else p["y"]) for _, p in members)
        axis = "x" if edge in ("south", "north") else "y"
        if len(along) == 1:
            position = f"{axis} = {along[0]:.2f}"
        else:
            position = f"{axis} = {along[0]:.2f} to {along[-1]:.2f}"
        rows.append((edge, name, direction.lower(), layers, position))
    if not rows:
        fail("the DEF has no signal pins")

    # Supply pins
    supplies = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        centres = sorted(pin["x"] + (box[0] + box[2]) / 2 for _, box in pin["shapes"])
        widths = sorted({round(box[2] - box[0], 3) for _, box in pin["shapes"]})
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        supplies.append((pin["name"], ",".join(layers), len(centres), "/".join(f"{w:g}" for w in widths),
                         f"{pitch:.1f}", f"{centres[0]:.2f} to {centres[-1]:.2f}"))
    if not supplies:
        fail("the DEF has no supply pins")

    def table(headers, body):
        widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *body)]
        rule = "   " + "  ".join("=" * width for width in widths)
        lines = [rule, "   " + "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
        lines += ["   " + "  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip()
                  for row in body]
        lines.append(rule)
        return lines

    title = "Ranohira-DSP block pins"
    layout = "the routed layout"
    if arguments.grade:
        title += f", {arguments.grade} MHz grade"
    elif arguments.derivative:
        title += f", {arguments.derivative} derivative"
        layout = f"the {arguments.derivative} derivative's routed layout"
    lines = ["=" * len(title), title, "=" * len(title), "",
             textwrap.fill(
                 f"This file is generated by scripts/pin_table.py from {layout} of run "
                 f"{arguments.run} (commit {arguments.commit}). Positions are pin centres in um "
                 f"from the die's lower left corner, which is at ({die_box[0]:g}, {die_box[1]:g}), "
                 f"with the upper right corner at ({die_box[2]:g}, {die_box[3]:g}).", 78), "",
             "1 Signal pins", "=============", "",
             "Table 1 lists the signal pins by edge. A bus is one row.", "",
             ".. table:: Table 1. Signal pins", ""]
    lines += table(["Edge", "Pin", "Direction", "Layer", "Position (um)"], rows)
    lines += ["", "2 Supply pins", "=============", "",
              "Table 2 lists the supply pins. Each is a set of vertical straps over the whole",
              "core height.", "",
              ".. table:: Table 2. Supply pins", ""]
    lines += table(["Pin", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres, x (um)"], supplies)
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(rows)} signal rows and {len(supplies)} supply pins written to {arguments.out}")


if __name__ == "__main__":
    main()
