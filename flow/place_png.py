#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"
TILE = 6
MARGIN = 10

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
           (170, 110, 40), (255, 250, 200), (128, 0, 0), (170, 255, 195), (128, 128, 0), (255, 215, 180),
           (0, 0, 128), (128, 128, 128), (255, 255, 255), (100, 160, 255), (255, 100, 100), (120, 200, 120)]
BACKGROUND = {"PLC2": (48, 48, 48), "EBR": (30, 55, 120), "DSP": (100, 40, 100), "PIC": (70, 70, 45)}

# 3 x 5 glyphs, one row of three bits per entry
FONT = {
    "a": (2, 5, 7, 5, 5), "b": (6, 5, 6, 5, 6), "c": (3, 4, 4, 4, 3), "d": (6, 5, 5, 5, 6), "e": (7, 4, 6, 4, 7),
    "f": (7, 4, 6, 4, 4), "g": (3, 4, 5, 5, 3), "h": (5, 5, 7, 5, 5), "i": (7, 2, 2, 2, 7), "j": (1, 1, 1, 5, 2),
    "k": (5, 5, 6, 5, 5), "l": (4, 4, 4, 4, 7), "m": (5, 7, 7, 5, 5), "n": (6, 5, 5, 5, 5), "o": (2, 5, 5, 5, 2),
    "p": (6, 5, 6, 4, 4), "q": (2, 5, 5, 7, 3), "r": (6, 5, 6, 5, 5), "s": (3, 4, 2, 1, 6), "t": (7, 2, 2, 2, 2),
    "u": (5, 5, 5, 5, 7), "v": (5, 5, 5, 5, 2), "w": (5, 5, 7, 7, 5), "x": (5, 5, 2, 5, 5), "y": (5, 5, 2, 2, 2),
    "z": (7, 1, 2, 4, 7), "0": (7, 5, 5, 5, 7), "1": (2, 6, 2, 2, 7), "2": (6, 1, 2, 4, 7), "3": (6, 1, 2, 1, 6),
    "4": (5, 5, 7, 1, 1), "5": (7, 4, 6, 1, 6), "6": (3, 4, 7, 5, 7), "7": (7, 1, 2, 2, 2), "8": (7, 5, 7, 5, 7),
    "9": (7, 5, 7, 1, 6), "_": (0, 0, 0, 0, 7), "-": (0, 0, 7, 0, 0), ".": (0, 0, 0, 0, 2), " ": (0, 0, 0, 0, 0),
    "(": (1, 2, 2, 2, 1), ")": (4, 2, 2, 2, 4), "[": (3, 2, 2, 2, 3), "]": (6, 2, 2, 2, 6),
}


def group_of(name, cell_type, depth, indexed):
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return "io"
    if cell_type in ("DCCA", "EHXPLLL", "USRMCLK"):
        return "clocks"
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    scope = ".".join(parts[:depth])
    if indexed:
        return re.sub(r"_(LUT4|TRELLIS|CCU2C|PFUMX|L6MUX|DP16KD|MULT18X18D).*$", "", scope) or "top"
    return re.sub(r"(\[\d+\]|\d+)+$", "", scope) or "top"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--indexed", action="store_true", help="keep instance indices, one colour per instance")
    parser.add_argument("--regions", help="flow/floorplan.py, whose regions are outlined")
    args = parser.parse_args()

    try:
        with open(args.routed) as routed:
            modules = json.load(routed)["modules"]
        cells = next(iter(modules.values()))["cells"]
        with open(TILEGRID) as grid_file:
            tiles = json.load(grid_file)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"place_png: {error}", file=sys.stderr)
        return 2

    background = {}
    for name, tile in tiles.items():
        match = re.match(r"R(\d+)C(\d+)", name)
        kind = tile["type"]
        shade = next((colour for key, colour in BACKGROUND.items() if key in kind), None)
        if match and shade and (int(match.group(2)), int(match.group(1))) not in background:
            background[(int(match.group(2)), int(match.group(1)))] = shade
    slices = defaultdict(Counter)
    whole = defaultdict(Counter)
    totals = Counter()
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel or "")
        if not match:
            unplaced += 1
            continue
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        group = group_of(name, cell["type"], args.depth, args.indexed)
        totals[group] += 1
        if site.startswith("SLICE"):
            slices[(x, y, "ABCD".index(site[5]))][group] += 1
        else:
            whole[(x, y)][group] += 1
    if unplaced:
        print(f"place_png: {unplaced} cells without a placement", file=sys.stderr)
        return 2
    if not totals:
        print("place_png: no placed cells", file=sys.stderr)
        return 2

    placed = list(background) + [key[:2] for key in slices] + list(whole)
    columns = max(x for x, _ in placed) + 1
    rows = max(y for _, y in placed) + 1
    colours = {group: PALETTE[index % len(PALETTE)] for index, (group, _) in enumerate(totals.most_common())}
    legend_rows = (len(colours) + 3) // 4
    width = columns * TILE + 2 * MARGIN
    height = rows * TILE + 2 * MARGIN + legend_rows * 16 + 8
    pixels = [[(16, 16, 16)] * width for _ in range(height)]

    def fill(left, top, size_x, size_y, colour):
        for row in range(top, top + size_y):
            for column in range(left, left + size_x):
                pixels[row][column] = colour

    for (x, y), shade in background.items():
        fill(MARGIN + x * TILE, MARGIN + y * TILE, TILE - 1, TILE - 1, shade)
    for (x, y), groups in whole.items():
        fill(MARGIN + x * TILE, MARGIN + y * TILE, TILE - 1, TILE - 1, colours[groups.most_common(1)[0][0]])
    for (x, y, index), groups in slices.items():
        left = MARGIN + x * TILE + (index % 2) * 3
        top = MARGIN + y * TILE + (index // 2) * 3
        fill(left, top, 2, 2, colours[groups.most_common(1)[0][0]])

    if args.regions:
        try:
            with open(args.regions) as floorplan:
                boxes = re.findall(r'"(\w+)": \((\d+), (\d+), (\d+), (\d+)\)', floorplan.read())
        except OSError as error:
            print(f"place_png: {error}", file=sys.stderr)
            return 2
        if not boxes:
            print(f"place_png: no region in {args.regions}", file=sys.stderr)
            return 2
        for _, x0, y0, x1, y1 in boxes:
            left, top = MARGIN + int(x0) * TILE - 1, MARGIN + int(y0) * TILE - 1
            right, bottom = MARGIN + (int(x1) + 1) * TILE - 1, MARGIN + (int(y1) + 1) * TILE - 1
            fill(left, top, right - left + 1, 1, (255, 255, 255))
            fill(left, bottom, right - left + 1, 1, (255, 255, 255))
            fill(left, top, 1, bottom - top + 1, (255, 255, 255))
            fill(right, top, 1, bottom - top + 1, (255, 255, 255))

    def text(left, top, string, colour):
        for character in string.lower():
            glyph = FONT.get(character, FONT[" "])
            for row, bits in enumerate(glyph):
                for column in range(3):
                    if bits & (4 >> column):
                        fill(left + column * 2, top + row * 2, 2, 2, colour)
            left += 8

    top = MARGIN + rows * TILE + 10
    for index, (group, colour) in enumerate(colours.items()):
        left = MARGIN + (index % 4) * (width // 4)
        row_top = top + (index // 4) * 16
        fill(left, row_top, 10, 10, colour)
        text(left + 14, row_top, f"{group} {totals[group]}"[:20], (220, 220, 220))

    write_png(args.png, width, height, pixels)
    for group, count in totals.most_common():
        print(f"{group:<20} {count:>7} cells")
    print(f"wrote {args.png}, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
