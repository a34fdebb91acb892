#!/usr/bin/env python3
# ECO region picture
"""usage: eco_picture.py [--spares] FINAL.def NEW_CELLS.txt OUT.png LEF...

With --spares the picture frames every spare cell (named spare_*), draws the unused ones blue and
the cells of NEW_CELLS.txt red, each at least a few pixels wide."""
import re
import struct
import sys
import zlib


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\0" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    arguments = sys.argv[1:]
    spares = arguments[:1] == ["--spares"]
    if spares:
        arguments = arguments[1:]
    if len(arguments) < 4:
        raise SystemExit(__doc__)
    def_path, cells_path, out_path = arguments[:3]
    sizes = read_sizes(arguments[3:])
    new = {line.strip().replace("\\", "") for line in open(cells_path) if line.strip()}
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", components, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, width, height))
    placed = [cell for cell in cells if cell[0] in new]
    if len(placed) != len(new):
        raise SystemExit(f"eco_picture: {len(new) - len(placed)} new cells are not in {def_path}")

    # Frame the new cells, or every spare, with a margin
    framed = [cell for cell in cells if cell[0].startswith("spare_")] if spares else placed
    if not framed:
        raise SystemExit(f"eco_picture: no cell to frame in {def_path}")
    margin = 30.0
    left = min(cell[2] for cell in framed) - margin
    bottom = max(0.0, min(cell[3] for cell in framed) - margin)
    right = max(cell[2] + cell[4] for cell in framed) + margin
    top = max(cell[3] + cell[5] for cell in framed) + margin
    width = 1600
    scale = width / (right - left)
    height = int((top - bottom) * scale) + 1
    rows = [bytearray([255, 255, 255] * width) for _ in range(height)]

    # Draw macros dark, released cells grey, spares blue and new cells red
    def fill(cell, colour, least=0):
        x0 = int((cell[2] - left) * scale)
        x1 = max(int((cell[2] + cell[4] - left) * scale) + 1, x0 + least)
        y0 = int((cell[3] - bottom) * scale)
        y1 = max(int((cell[3] + cell[5] - bottom) * scale) + 1, y0 + least)
        x0, x1 = max(0, x0), min(width, x1)
        y0, y1 = max(0, y0), min(height, y1)
        if x1 <= x0 or y1 <= y0:
            return
        for y in range(y0, y1):
            rows[height - 1 - y][3 * x0:3 * x1] = bytes(colour) * (x1 - x0)
    least = 6 if spares else 0
    for cell in cells:
        if cell[0] not in new and not (spares and cell[0].startswith("spare_")):
            fill(cell, (90, 90, 90) if cell[1].startswith(("RM_", "zone_lane")) else (190, 190, 190))
    if spares:
        for cell in cells:
            if cell[0].startswith("spare_") and cell[0] not in new and "_tie" not in cell[0]:
                fill(cell, (40, 90, 220), least)
    for cell in placed:
        fill(cell, (220, 30, 30), least)
    write_png(out_path, width, height, rows)
    print(f"picture: {out_path}, {len(placed)} new cells in {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")


if __name__ == "__main__":
    main()
