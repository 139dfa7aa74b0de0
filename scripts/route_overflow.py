#!/usr/bin/env python3
# ============================================================================
# route_overflow.py : global route overflow from a layout log
# ============================================================================
"""Report the overflow of every global route in a layout stage's log.

Each global route ends in an overflow line (tracks over the adjusted
capacity, gcell edges over it, and edges short of tracks). The first global
route also prints a congestion table, whose total row gives the tracks over
by layer. The last overflow line is the one that detailed routing starts
from.
"""

import argparse
import re
import sys

OVERFLOW = re.compile(r"\[INFO GRT-9038\] Overflow(?: of the first routes)?: (\d+) tracks on (\d+) gcell edges, "
                      r"(\d+) edges short of tracks\.")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of the route stage, or of an ECO stage that routes")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"route_overflow: {error}")

    finals = []
    for line in lines:
        match = TOTAL.match(line)
        if match:
            finals.append(int(match.group(3)))
    overflows = [tuple(int(value) for value in match.groups())
                 for match in (OVERFLOW.search(line) for line in lines) if match]
    incremental = [line for line in lines if "GRT-0752" in line]
    if not overflows and not finals:
        sys.exit(f"route_overflow: {args.log} holds no global route overflow or congestion report")

    for index, total in enumerate(finals, 1):
        print(f"global route {index}: {total} tracks over in the final congestion report")
    if overflows:
        tracks, edges, short = overflows[-1]
        print(f"last overflow line: {tracks} tracks on {edges} gcell edges, {short} edges short of tracks")
    print(f"incremental routes: {len(incremental)}")


if __name__ == "__main__":
    main()
