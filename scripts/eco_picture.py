"""Picture of the ECO's final database with the ECO's cells marked.

Run as: openroad -python -no_init -exit scripts/eco_picture.py (with
ECO_PICTURE_DB, ECO_PICTURE_CELLS and ECO_PICTURE_OUT set). Standard cells
are drawn as a grey density map, macros in blue, and each cell named in
ECO_PICTURE_CELLS (eco_cells.txt of the patch stage, one name a line, then
its box) as a red square a few pixels wide, since a cell is far smaller
than a pixel. The PNG is written with zlib alone.
"""
import os
import struct
import sys
import zlib

import odb

WIDTH = 960  # pixels across the die
BIN = 4  # pixels a side of a density block


def png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    database = os.environ["ECO_PICTURE_DB"]
    cells_path = os.environ["ECO_PICTURE_CELLS"]
    out = os.environ["ECO_PICTURE_OUT"]
    names = []
    with open(cells_path) as file:
        for line in file:
            words = line.split()
            if words:
                names.append(words[0])
    if not names:
        sys.exit(f"eco_picture: {cells_path} names no cell")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    area = [[0.0] * WIDTH for _ in range(height)]
    macro = [[False] * WIDTH for _ in range(height)]
    pixel_area = (1 / scale) ** 2

    def pixels(box):
        x1 = max(0, int((box.xMin() - die.xMin()) * scale))
        x2 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
        y1 = max(0, int((box.yMin() - die.yMin()) * scale))
        y2 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
        return x1, y1, x2, y2

    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        x1, y1, x2, y2 = pixels(box)
        if master.isBlock():
            for y in range(y1, y2 + 1):
                for x in range(x1, x2 + 1):
                    macro[y][x] = True
            continue
        if master.isFiller() or master.getName().startswith("TAPCELL"):
            continue
        # density over blocks of BIN x BIN pixels
        area[y1 - y1 % BIN][x1 - x1 % BIN] += box.getDX() * box.getDY() / (pixel_area * BIN * BIN)

    marks = []
    missing = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            missing.append(name)
            continue
        box = inst.getBBox()
        marks.append(pixels(box)[:2])
    if missing:
        sys.exit(f"eco_picture: {len(missing)} cells of {cells_path} are not in the database: {missing[:5]}")

    rows = []
    for y in range(height - 1, -1, -1):
        row = bytearray()
        for x in range(WIDTH):
            if macro[y][x]:
                row += bytes((150, 170, 215))
            else:
                shade = 255 - int(min(1.0, area[y - y % BIN][x - x % BIN]) * 170)
                row += bytes((shade, shade, shade))
        rows.append(row)
    for x, y in marks:
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                px, py = x + dx, height - 1 - (y + dy)
                if 0 <= px < WIDTH and 0 <= py < height:
                    rows[py][3 * px:3 * px + 3] = bytes((220, 20, 20))
    png(out, WIDTH, height, rows)
    print(f"eco_picture: {len(marks)} ECO cells marked on {WIDTH} x {height} pixels, {out}")


main()
