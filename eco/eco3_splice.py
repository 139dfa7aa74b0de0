#!/usr/bin/env python3
# =============================================================================
# eco3_splice.py : routed ECO nets and opened guards into the base DEF
# =============================================================================
"""Replace the named nets of a base DEF with their entries in a routed DEF.

Usage: eco3_splice.py BASE_DEF ROUTED_DEF --nets FILE --deleted FILE --out DEF

As ECO 2's splice, except that the routed DEF's BLOCKAGES must be the base's
less exactly the obstructions listed in --deleted (one "LAYER X1 Y1 X2 Y2"
line each, in database units), and are then taken from it. The cells and
pins of both files must agree, and the rest of the base DEF is copied byte
for byte.
"""

import argparse
import bisect
import importlib.util
import re
import sys
from pathlib import Path

# ECO 2's section and net parsers
_spec = importlib.util.spec_from_file_location("eco2_splice", Path(__file__).with_name("eco2_splice.py"))
eco2_splice = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(eco2_splice)

LAYER_RECT = re.compile(r"^    - LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\n")
PLACEMENT = re.compile(r"^    - PLACEMENT .* ;\n")


def blockage_lines(body):
    """Each line of a BLOCKAGES body with its key (None for a placement blockage),
    or an exit on any other line."""
    lines = body.splitlines(keepends=True)
    keys = []
    for line in lines:
        match = LAYER_RECT.match(line)
        if match is not None:
            keys.append(match.groups())
        elif PLACEMENT.match(line):
            keys.append(None)
        else:
            raise SystemExit(f"eco3_splice.py: a BLOCKAGES line is neither a layer rectangle nor a placement "
                             f"blockage: {line.strip()}")
    return lines, keys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", type=Path)
    parser.add_argument("routed", type=Path)
    parser.add_argument("--nets", type=Path, required=True)
    parser.add_argument("--deleted", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    base = args.base.read_text()
    routed = args.routed.read_text()
    base_sections = eco2_splice.sections(base)
    routed_sections = eco2_splice.sections(routed)
    names = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
    if not names:
        raise SystemExit("eco3_splice.py: no nets to splice")
    deleted = []
    for line in args.deleted.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[1:]):
            raise SystemExit(f"eco3_splice.py: a deleted obstruction is not LAYER X1 Y1 X2 Y2: {line}")
        deleted.append(tuple(words))
    if not deleted:
        raise SystemExit("eco3_splice.py: no deleted obstructions are listed")

    # Placement and pins unchanged
    for keyword in ("COMPONENTS", "PINS", "BLOCKAGES"):
        if keyword not in base_sections or keyword not in routed_sections:
            raise SystemExit(f"eco3_splice.py: {keyword} is missing")
    for keyword in ("COMPONENTS", "PINS"):
        start, _, _, end = base_sections[keyword]
        routed_start, _, _, routed_end = routed_sections[keyword]
        if base[start:end] != routed[routed_start:routed_end]:
            raise SystemExit(f"eco3_splice.py: the routed DEF's {keyword} differ from the base's")

    # Blockages: the base's, in order, less the listed ones
    _, base_body_start, base_body_end, _ = base_sections["BLOCKAGES"]
    _, routed_body_start, routed_body_end, _ = routed_sections["BLOCKAGES"]
    base_lines, base_keys = blockage_lines(base[base_body_start:base_body_end])
    routed_lines, routed_keys = blockage_lines(routed[routed_body_start:routed_body_end])
    for key in deleted:
        if base_keys.count(key) != 1:
            raise SystemExit(f"eco3_splice.py: the base DEF holds {base_keys.count(key)} obstructions {' '.join(key)}")
    kept = [line for line, key in zip(base_lines, base_keys) if key not in deleted]
    if kept != routed_lines:
        raise SystemExit("eco3_splice.py: the routed DEF's BLOCKAGES are not the base's less the listed obstructions")

    start, body_start, body_end, end = base_sections["NETS"]
    entries, order = eco2_splice.net_entries(base[body_start:body_end])
    _, routed_body_start, routed_body_end, _ = routed_sections["NETS"]
    routed_entries, _ = eco2_splice.net_entries(routed[routed_body_start:routed_body_end])

    # The DEF writer sorts nets by name, and new nets take their place so
    added = 0
    for name in names:
        if name not in routed_entries:
            raise SystemExit(f"eco3_splice.py: {name} is not in the routed DEF")
        if "+ ROUTED" not in routed_entries[name] and routed_entries[name].count("( ") > 1:
            raise SystemExit(f"eco3_splice.py: {name} has pins but no wiring in the routed DEF")
        if name not in entries:
            bisect.insort(order, name)
            added += 1
        entries[name] = routed_entries[name]

    blockage_start = base_sections["BLOCKAGES"][0]
    nets = "".join(entries[name] for name in order)
    text = (base[:blockage_start] + f"BLOCKAGES {len(kept)} ;\n" + "".join(kept) + base[base_body_end:start]
            + f"NETS {len(order)} ;\n" + nets + base[body_end:])
    if base_sections["BLOCKAGES"][0] > start:
        raise SystemExit("eco3_splice.py: BLOCKAGES follow NETS in the base DEF")
    args.out.write_text(text)
    print(f"eco3_splice.py: {len(names)} nets spliced into {args.out}, {added} of them new, "
          f"{len(deleted)} obstructions deleted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
