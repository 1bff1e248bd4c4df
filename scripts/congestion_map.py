#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Global route overflow drawn over a block's partitions
# ============================================================================
# openroad -python -exit scripts/congestion_map.py DATABASE REPORT OUTPUT.png
#
# REPORT is a congestion report of global_route. Each overflowing cell is a
# dot, red for horizontal and blue for vertical congestion; partitions and
# the keep-out edges are drawn in black.

import re
import struct
import sys
import zlib

import odb

database_path, report_path, output_path = sys.argv[1:4]
SCALE = 2

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu   = block.getDbUnitsPerMicron()
die   = block.getDieArea()
width  = int(die.xMax() / dbu) + 1
height = int(die.yMax() / dbu) + 1
pixels = [[[255, 255, 255] for _ in range(width * SCALE)] for _ in range(height * SCALE)]


def dot(x, y, color):
    for dx in range(SCALE):
        for dy in range(SCALE):
            px = int(x * SCALE) + dx
            py = (height - 1 - int(y)) * SCALE + dy
            if 0 <= px < width * SCALE and 0 <= py < height * SCALE:
                pixels[py][px] = color


# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
cells = 0
with open(report_path) as report:
    for entry in report.read().split("violation type: ")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", entry)
        if not box:
            sys.exit("congestion_map: an entry without a box in " + report_path)
        color = [220, 0, 0] if entry.startswith("Horizontal") else [0, 0, 220]
        dot(float(box.group(1)), float(box.group(2)), color)
        cells += 1

# ----------------------------------------------------------------------------
# Partitions and keep-out
# ----------------------------------------------------------------------------
boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
boxes += [blockage.getBBox() for blockage in block.getBlockages()]
for box in boxes:
    x1, y1, x2, y2 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for step in range(int((x2 - x1) * SCALE)):
        dot(x1 + step / SCALE, y1, [0, 0, 0])
        dot(x1 + step / SCALE, y2, [0, 0, 0])
    for step in range(int((y2 - y1) * SCALE)):
        dot(x1, y1 + step / SCALE, [0, 0, 0])
        dot(x2, y1 + step / SCALE, [0, 0, 0])

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
header = struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0)
with open(output_path, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print("congestion_map: %d overflowing cells drawn into %s" % (cells, output_path))
