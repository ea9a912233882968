#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib


def read_map(path):
    tiles = []
    macros = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "tile" and len(fields) == 7:
                tiles.append(tuple(float(value) for value in fields[1:5]) + (int(fields[5]), int(fields[6])))
            elif fields and fields[0] == "macro" and len(fields) == 5:
                macros.append(tuple(float(value) for value in fields[1:5]))
            else:
                raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
    if not tiles:
        raise ValueError(f"{path} has no tiles")
    return tiles, macros


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# WINDOWS
# Tiles over a macro are left out, because its blocked tracks read as used. The rest are summed in windows of
# WINDOW x WINDOW tiles.
def windows(tiles, macros, size):
    xs = sorted({tile[0] for tile in tiles})
    ys = sorted({tile[1] for tile in tiles})
    column = {x: index // size for index, x in enumerate(xs)}
    row = {y: index // size for index, y in enumerate(ys)}
    sums = {}
    for x0, y0, x1, y1, usage, capacity in tiles:
        if any(inside((x0 + x1) / 2, (y0 + y1) / 2, box) for box in macros) or capacity == 0:
            continue
        key = (column[x0], row[y0])
        box, used, available = sums.get(key, ((x0, y0, x1, y1), 0, 0))
        box = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        sums[key] = (box, used + usage, available + capacity)
    return {key: (box, used / available) for key, (box, used, available) in sums.items()}


# PICTURE
def colour(share):
    if share is None:
        return (90, 90, 90)
    share = max(0.0, min(share, 1.0))
    if share < 0.5:
        return (0, int(255 * share * 2), int(255 * (1 - share * 2)))
    return (int(255 * (share - 0.5) * 2), int(255 * (1 - (share - 0.5) * 2)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the global-route usage of a lane, in windows of tiles, from "
                                     "the map that flow/congestion.tcl writes, and list the fullest windows.")
    parser.add_argument("map")
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", type=int, default=4, help="tiles a side of a window")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    parser.add_argument("--top", type=int, default=5, help="windows to list")
    args = parser.parse_args()
    try:
        tiles, macros = read_map(args.map)
    except (OSError, ValueError) as error:
        print(f"congestion map: {error}")
        sys.exit(2)
    shares = windows(tiles, macros, args.window)

    width = max(tile[2] for tile in tiles)
    height = max(tile[3] for tile in tiles)
    columns = int(width * args.scale) + 1
    rows = int(height * args.scale) + 1
    pixels = [[colour(None)] * columns for _ in range(rows)]
    for box, share in shares.values():
        for y in range(int(box[1] * args.scale), min(rows, int(box[3] * args.scale))):
            for x in range(int(box[0] * args.scale), min(columns, int(box[2] * args.scale))):
                pixels[rows - 1 - y][x] = colour(share)
    for box in macros:
        for y in range(int(box[1] * args.scale), min(rows, int(box[3] * args.scale))):
            for x in range(int(box[0] * args.scale), min(columns, int(box[2] * args.scale))):
                pixels[rows - 1 - y][x] = (40, 40, 40)
    write_png(args.png, pixels, columns, rows)

    ranked = sorted(shares.values(), key=lambda item: -item[1])
    total = sum(share for _, share in shares.values()) / len(shares)
    print(f"{len(shares)} windows of {args.window} x {args.window} tiles off the macros, mean usage {100 * total:.1f}%")
    for box, share in ranked[:args.top]:
        print(f"  {100 * share:5.1f}% at ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um")


if __name__ == "__main__":
    main()
