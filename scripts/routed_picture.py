import os
import struct
import sys
import zlib

import odb

PIXEL_UM = 0.3
LOWER = ("M2", "M3", "M4")
UPPER = ("M5", "M6", "M7")

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / dbu / PIXEL_UM) + 1
height = int(die.yMax() / dbu / PIXEL_UM) + 1


def pixel_span(low, high, limit):
    first = max(0, int(low / dbu / PIXEL_UM))
    last = min(limit - 1, int(high / dbu / PIXEL_UM))
    return range(first, last + 1)


# SIGNAL WIRES
# Wire length on the lower and the upper routing layers, summed in each pixel.
lower = [[0.0] * width for _ in range(height)]
upper = [[0.0] * width for _ in range(height)]
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()


def wire_boxes(wire):
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                yield shape.getTechLayer().getName(), shape.getBox()


segments = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    for layer, box in wire_boxes(wire):
        if layer in LOWER:
            grid = lower
        elif layer in UPPER:
            grid = upper
        else:
            continue
        segments += 1
        length = max(box.dx(), box.dy()) / dbu
        rows = pixel_span(box.yMin(), box.yMax(), height)
        columns = pixel_span(box.xMin(), box.xMax(), width)
        share = length / (len(rows) * len(columns))
        for row in rows:
            for column in columns:
                grid[row][column] += share

# PIXELS
# Lower layers in blue and upper layers in green, each at full brightness from 10 and 5 um
# of wire in a pixel.
pixels = [[(12, 12, 18)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        low = min(1.0, lower[row][column] / 10.0)
        high = min(1.0, upper[row][column] / 5.0)
        if low or high:
            pixels[row][column] = (int(20 + 60 * high), int(20 + 200 * high), int(30 + 220 * low))

# SUPPLY STRAPS
# Straps on M5 to M7 are blended in grey over the routing; the M8 and M9 mesh covers the
# block and is left out.
straps = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia() or box.getTechLayer().getName() not in UPPER:
                continue
            straps += 1
            for row in pixel_span(box.yMin(), box.yMax(), height):
                for column in pixel_span(box.xMin(), box.xMax(), width):
                    red, green, blue = pixels[row][column]
                    pixels[row][column] = (int(0.65 * red + 60), int(0.65 * green + 60), int(0.65 * blue + 60))

# MACROS
macros = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    macros += 1
    box = inst.getBBox()
    top = int(box.yMax() / dbu / PIXEL_UM) - 1
    bottom = int(box.yMin() / dbu / PIXEL_UM)
    left = int(box.xMin() / dbu / PIXEL_UM)
    right = int(box.xMax() / dbu / PIXEL_UM) - 1
    for row in range(bottom, top + 1):
        for column in range(left, right + 1):
            edge = row in (bottom, top) or column in (left, right)
            if edge:
                pixels[row][column] = (250, 200, 60)
            else:
                red, green, blue = pixels[row][column]
                pixels[row][column] = (int(0.5 * red + 100), int(0.5 * green + 50), int(0.5 * blue + 10))

# PNG, top row first
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in reversed(range(height)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["PICTURE_PNG"], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
if not segments or not macros:
    sys.exit(f"routed_picture: {segments} wire segments and {macros} macros found, no routed layout")
print(f"routed_picture: {width} x {height} pixels, {segments} wire segments, {straps} straps, {macros} macros",
      file=sys.stderr)
