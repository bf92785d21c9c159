#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON netlist as a small PNG."""

import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 4
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (0, 0, 128), (128, 128, 128),
]
BACKGROUND = (255, 255, 255)


def unit_of(cell, depth):
    if "$tr_io" in cell or "$TRELLIS_IO" in cell:
        return "I/O"
    if cell.startswith("$"):
        return "other"
    parts = [part.split("$")[0] for part in cell.split(".")[:-1]]
    if not parts:
        return "top"
    # The subsystem is split per camera and unit, the shell per instance
    levels = depth + 2 if parts[0] == "subsys" else depth
    return ".".join(parts[:levels])


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="nextpnr --write JSON")
    parser.add_argument("png", help="output image")
    parser.add_argument("--depth", type=int, default=1,
                        help="hierarchy levels that name a shell unit (two more in the subsystem)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        modules = design["modules"]
        top = next(iter(modules.values())) if len(modules) == 1 else modules["trk_top"]
        cells = top["cells"]
    except (OSError, json.JSONDecodeError, KeyError, StopIteration) as error:
        print(f"place_png: FAIL, {error}")
        return 1

    tiles = {}
    counts = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = BEL.match(bel)
        if not match:
            print(f"place_png: FAIL, unparsed BEL {bel} of {name}")
            return 1
        unit = unit_of(name, args.depth)
        counts[unit] = counts.get(unit, 0) + 1
        tile = (int(match.group(1)), int(match.group(2)))
        tiles.setdefault(tile, {}).setdefault(unit, 0)
        tiles[tile][unit] += 1
    if not tiles:
        print("place_png: FAIL, no placed cells")
        return 1

    # The largest units get their own colour, the rest share grey
    units = sorted(counts, key=lambda unit: -counts[unit])
    colour = {unit: PALETTE[i] if i < len(PALETTE) - 1 else PALETTE[-1]
              for i, unit in enumerate(units)}
    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    pixels = [[BACKGROUND] * (columns * SCALE) for _ in range(rows * SCALE)]
    for (x, y), members in tiles.items():
        unit = max(members, key=members.get)
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[unit]
    write_png(args.png, columns * SCALE, rows * SCALE, pixels)

    for unit in units[:len(PALETTE) - 1]:
        r, g, b = colour[unit]
        print(f"#{r:02x}{g:02x}{b:02x} {counts[unit]:>7} cells  {unit}")
    rest = units[len(PALETTE) - 1:]
    if rest:
        r, g, b = PALETTE[-1]
        print(f"#{r:02x}{g:02x}{b:02x} {sum(counts[u] for u in rest):>7} cells  "
              f"{len(rest)} smaller units")
    print(f"place_png: {args.png}, {columns} x {rows} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
