#!/usr/bin/env python3
# ============================================================================
# pins.py : port places by edge and data flow
# ============================================================================

import argparse
import json
import re
import sys

# port pattern, edge, part of the edge; the first match wins
PIN_RULES = [
    (r"core_clk|core_rst_n", "south", "centre"),
    (r"host_\w+", "south", "west"),
    (r"ring_\w+", "south", "east"),
    (r"scan_\w+", "south", "east"),
    (r"sample_\w+", "west", "band"),
    (r"result_\w+", "east", "band"),
]

# Pin spacing, ten tracks
SOUTH_PITCH = 4.8
SIDE_PITCH = 4.2


def edge_of(port):
    for pattern, edge, part in PIN_RULES:
        if re.fullmatch(pattern, port):
            return edge, part
    return None, None


def read_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"pins.py: module {top} not found in {netlist}")
    order = [name.strip().lstrip("\\") for name in match.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
            match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            bits = [None] if msb == "" else list(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
            declared[name] = (direction, bits)
    ports = []
    for name in order:
        direction, bits = declared[name]
        for bit in bits:
            ports.append((name, direction, name if bit is None else f"{name}[{bit}]"))
    return ports


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def spread(count, centre, pitch, low, high):
    span = (count - 1) * pitch
    start = min(max(centre - span / 2.0, low), high - span)
    if start < low:
        sys.exit("pins.py: too many pins for the edge segment")
    return [start + i * pitch for i in range(count)]


def main():
    parser = argparse.ArgumentParser(description="port places")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ranohira_dsp")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--vertical-layer", default="Metal2")
    parser.add_argument("--horizontal-layer", default="Metal3")
    parser.add_argument("--track-x", type=float, default=0.48)
    parser.add_argument("--track-y", type=float, default=0.42)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    die, core = plan["die"], plan["core"]
    boxes = {m["role"]: m["box"] for m in plan["macros"]}
    ports = read_ports(args.netlist, args.top)

    groups = {}
    for name, direction, pin in ports:
        edge, part = edge_of(name)
        if edge is None:
            sys.exit(f"pins.py: no edge planned for port {name}")
        groups.setdefault((edge, part), []).append((name, direction, pin))

    # South segments beside the data banks, which stand on the south edge
    centre_x = (boxes["bank0"][2] + boxes["bank1"][0]) / 2.0
    west_segment = (core[0] + 10.0, boxes["bank0"][0] - 10.0)
    east_segment = (boxes["bank1"][2] + 10.0, core[2] - 10.0)

    # Centre band between the data banks and table B
    band_low = boxes["bank0"][3]
    band_high = boxes["table_b"][1]
    band_centre = (band_low + band_high) / 2.0

    places = []

    # core_clk and core_rst_n in the gap between the banks
    centre = groups.pop(("south", "centre"), [])
    xs = spread(len(centre), centre_x, 4 * SOUTH_PITCH, boxes["bank0"][2] + 5.0, boxes["bank1"][0] - 5.0)
    places += [(pin, "south", x) for (name, direction, pin), x in zip(centre, xs)]

    # Host port across the south-west segment, toward the loader in the corner
    host = groups.pop(("south", "west"), [])
    mid = (west_segment[0] + west_segment[1]) / 2.0
    xs = spread(len(host), mid, SOUTH_PITCH, *west_segment)
    places += [(pin, "south", x) for (name, direction, pin), x in zip(host, xs)]

    # Ring port at the corner by the ring node, scan ports next to bank 1
    south_east = groups.pop(("south", "east"), [])
    ordered = ([port for port in south_east if not port[0].startswith("ring_")]
               + [port for port in south_east if port[0].startswith("ring_")])
    mid = (east_segment[0] + east_segment[1]) / 2.0
    xs = spread(len(ordered), mid, SOUTH_PITCH, *east_segment)
    places += [(pin, "south", x) for (name, direction, pin), x in zip(ordered, xs)]

    # Sample and result streams at the height of the centre band
    for edge in ("west", "east"):
        group = groups.pop((edge, "band"), [])
        ys = spread(len(group), band_centre, SIDE_PITCH, core[1] + 10.0, core[3] - 10.0)
        places += [(pin, edge, y) for (name, direction, pin), y in zip(group, ys)]

    if groups:
        sys.exit(f"pins.py: ports left without a place: {sorted(groups)}")

    lines = []
    for pin, edge, along in places:
        if edge == "south":
            x, y, layer = snap(along, args.track_x), die[1], args.vertical_layer
        elif edge == "west":
            x, y, layer = die[0], snap(along, args.track_y), args.horizontal_layer
        else:
            x, y, layer = die[2], snap(along, args.track_y), args.horizontal_layer
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x:g} {y:g}}} -force_to_die_boundary")
    open(args.tcl, "w").write("\n".join(lines) + "\n")
    print(f"pins.py: {len(places)} pins placed")


if __name__ == "__main__":
    main()
