#!/usr/bin/env python3
# =============================================================================
# gds_rename.py : renames the top cell of a GDS file
# =============================================================================

import argparse
import struct
import sys
from pathlib import Path

STRNAME = 0x0606
SNAME = 0x1206
ENDLIB = 0x0400

# Names longer than this are cut or refused by some readers
NAME_LENGTH_MAX = 32


def fail(message):
    sys.exit(f"gds_rename: {message}")


def record_name(body):
    return body.rstrip(b"\0").decode("ascii", errors="replace")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    if not args.new.isascii() or not args.new.isprintable() or " " in args.new:
        fail(f"{args.new!r} is no GDS cell name")
    if len(args.new) > NAME_LENGTH_MAX:
        fail(f"{args.new} is longer than {NAME_LENGTH_MAX} characters")
    try:
        data = Path(args.source).read_bytes()
    except OSError as error:
        fail(f"cannot read {args.source}: {error}")

    # Walk the records, so that a name is only ever matched as a whole record
    structures = []
    references = 0
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{args.source} ends inside a record header at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"{args.source} has a record of length {length} at byte {position}")
        if kind == STRNAME:
            structures.append((record_name(data[position + 4:position + length]), position, length))
        elif kind == SNAME and record_name(data[position + 4:position + length]) == args.old:
            references += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        fail(f"{args.source} has no end of library record")

    matches = [entry for entry in structures if entry[0] == args.old]
    if len(matches) != 1:
        fail(f"{args.source} defines {len(matches)} cells named {args.old}, not 1")
    if references:
        fail(f"{args.source} places {args.old} {references} times, so it is not the top cell")
    if any(name == args.new for name, _, _ in structures):
        fail(f"{args.source} already has a cell named {args.new}")

    # Only the one name record changes, and every other byte is kept
    _, start, length = matches[0]
    name = args.new.encode("ascii")
    if len(name) % 2:
        name += b"\0"
    record = struct.pack(">HH", len(name) + 4, STRNAME) + name
    Path(args.target).write_bytes(data[:start] + record + data[start + length:])
    print(f"gds_rename: {args.target}, top cell {args.old} renamed {args.new}, {len(structures)} cells")


if __name__ == "__main__":
    main()
