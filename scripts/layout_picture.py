import os
import struct
import sys
import zlib

import odb

PIXEL_UM = 0.3
BIN = 4                                 # pixels a side over which cell density is averaged

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / dbu / PIXEL_UM) + 1
height = int(die.yMax() / dbu / PIXEL_UM) + 1

# CELL DENSITY AND MACROS
cover = [[0.0] * width for _ in range(height)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.getType() != "CORE":
        continue
    column = int((box.xMin() + box.xMax()) / 2 / dbu / PIXEL_UM) // BIN
    row = int((box.yMin() + box.yMax()) / 2 / dbu / PIXEL_UM) // BIN
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
    cover[row][column] += area / (BIN * BIN * PIXEL_UM * PIXEL_UM)

# PIXELS
pixels = [[(16, 16, 24)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        level = min(1.0, cover[row // BIN][column // BIN])
        if level > 0:
            pixels[row][column] = (int(40 + 150 * level), int(60 + 150 * level), int(90 + 140 * level))
for box in macros:
    for row in range(int(box.yMin() / dbu / PIXEL_UM), int(box.yMax() / dbu / PIXEL_UM)):
        for column in range(int(box.xMin() / dbu / PIXEL_UM), int(box.xMax() / dbu / PIXEL_UM)):
            edge = row in (int(box.yMin() / dbu / PIXEL_UM), int(box.yMax() / dbu / PIXEL_UM) - 1)
            pixels[row][column] = (250, 200, 60) if edge else (200, 120, 40)

# PNG, top row first
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in reversed(range(height)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["PICTURE_PNG"], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"layout_picture: {width} x {height} pixels, {len(macros)} macros", file=sys.stderr)
