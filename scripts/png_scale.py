#!/usr/bin/env python3
# ============================================================================
# png_scale.py : shrink a PNG by whole-pixel box averaging
# ============================================================================

import argparse
import struct
import sys
import zlib

CHANNELS = {0: 1, 2: 3, 4: 2, 6: 4}


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"png_scale: {path} is not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        elif kind == b"IEND":
            break
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in CHANNELS or interlace:
        sys.exit(f"png_scale: {path} is not an 8-bit, non-interlaced grey, RGB or RGBA PNG")
    channels = CHANNELS[colour]
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = left if distances[0] <= distances[1] and distances[0] <= distances[2] \
                    else up if distances[1] <= distances[2] else corner
                line[i] = (line[i] + predictor) & 0xFF
        rows.append(line)
        previous = line
    return width, height, colour, channels, rows


def write_png(path, width, height, colour, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="shrinks a PNG to a width, keeping its aspect")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    width, height, colour, channels, rows = read_png(args.source)
    new_width = min(args.width, width)
    new_height = max(1, round(height * new_width / width))
    scaled = []
    for row in range(new_height):
        top, bottom = row * height // new_height, max(row * height // new_height + 1, (row + 1) * height // new_height)
        line = bytearray()
        for column in range(new_width):
            left = column * width // new_width
            right = max(left + 1, (column + 1) * width // new_width)
            count = (bottom - top) * (right - left)
            for channel in range(channels):
                total = sum(rows[y][x * channels + channel] for y in range(top, bottom) for x in range(left, right))
                line.append((total + count // 2) // count)
        scaled.append(line)
    write_png(args.target, new_width, new_height, colour, scaled)
    print(f"{args.target}: {new_width} x {new_height} px from {width} x {height}")


if __name__ == "__main__":
    main()
