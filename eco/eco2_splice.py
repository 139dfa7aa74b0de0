#!/usr/bin/env python3
# =============================================================================
# eco2_splice.py : routed ECO nets into the base DEF
# =============================================================================
"""Replace the named nets of a base DEF with their entries in a routed DEF.

Usage: eco2_splice.py BASE_DEF ROUTED_DEF --nets FILE --out DEF

The rest of the base DEF is copied byte for byte. The cells, pins and
blockages of both files must agree, since the change only rewires.
"""

import argparse
import bisect
import re
import sys
from pathlib import Path


def sections(text):
    """Start and end offsets of each DEF section, by its keyword."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) (\d+) ;\n", text, re.M):
        keyword = match.group(1)
        end = re.compile(rf"^END {keyword}\n", re.M).search(text, match.end())
        if end is None:
            raise SystemExit(f"eco2_splice.py: {keyword} has no end")
        found[keyword] = (match.start(), match.end(), end.start(), end.end())
    return found


def net_entries(body):
    """Entries of a NETS section by net name, each with its own text."""
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |\Z)", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if "".join(entries[name] for name in order) != body:
        raise SystemExit("eco2_splice.py: a NETS section has lines outside its entries")
    return entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", type=Path)
    parser.add_argument("routed", type=Path)
    parser.add_argument("--nets", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    base = args.base.read_text()
    routed = args.routed.read_text()
    base_sections = sections(base)
    routed_sections = sections(routed)
    names = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
    if not names:
        raise SystemExit("eco2_splice.py: no nets to splice")

    # Placement and pins unchanged
    for keyword in ("COMPONENTS", "PINS", "BLOCKAGES"):
        if keyword not in base_sections or keyword not in routed_sections:
            raise SystemExit(f"eco2_splice.py: {keyword} is missing")
        start, _, _, end = base_sections[keyword]
        routed_start, _, _, routed_end = routed_sections[keyword]
        if base[start:end] != routed[routed_start:routed_end]:
            raise SystemExit(f"eco2_splice.py: the routed DEF's {keyword} differ from the base's")

    start, body_start, body_end, end = base_sections["NETS"]
    entries, order = net_entries(base[body_start:body_end])
    _, routed_body_start, routed_body_end, _ = routed_sections["NETS"]
    routed_entries, _ = net_entries(routed[routed_body_start:routed_body_end])

    # The DEF writer sorts nets by name, and new nets take their place so
    added = 0
    for name in names:
        if name not in routed_entries:
            raise SystemExit(f"eco2_splice.py: {name} is not in the routed DEF")
        if "+ ROUTED" not in routed_entries[name] and routed_entries[name].count("( ") > 1:
            raise SystemExit(f"eco2_splice.py: {name} has pins but no wiring in the routed DEF")
        if name not in entries:
            bisect.insort(order, name)
            added += 1
        entries[name] = routed_entries[name]

    nets = "".join(entries[name] for name in order)
    args.out.write_text(base[:start] + f"NETS {len(order)} ;\n" + nets + base[body_end:])
    print(f"eco2_splice.py: {len(names)} nets spliced into {args.out}, {added} of them new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
