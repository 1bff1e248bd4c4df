#!/usr/bin/env python3
# ============================================================================
# check_metal_space.py
# Gaps under 18 nm on M1 to M3, whole die
# ============================================================================
# The kit allows no two edges of M1, M2 or M3 closer than 18 nm, whatever
# their length (ASAP7 design rule manual, spacing rules of M1 to M3). The
# sign-off deck reports no such gap between an edge of 36 nm or less and a
# longer one, and reads only a sample of a large die, so the minimum is
# measured here at every edge over the whole die.

import argparse
import collections
import os
import sys

import klayout.db as db

MIN_SPACE_UM = 0.018
SHORT_EDGE_UM = 0.036
LAYERS = [("M1", 19, 0), ("M2", 20, 0), ("M3", 30, 0)]
PLACES_SHOWN = 12


def fail(message):
    print("error: " + message)
    print("0 passed, 1 failed")
    sys.exit(1)


def gap_place(pair):
    # Midway between the shorter edge's centre and the nearest point of the
    # other edge, so that a gap is placed where it is, not at a long edge's
    # centre.
    near, far = sorted((pair.first, pair.second), key=lambda edge: edge.length())
    px = (near.p1.x + near.p2.x) / 2.0
    py = (near.p1.y + near.p2.y) / 2.0
    dx = far.p2.x - far.p1.x
    dy = far.p2.y - far.p1.y
    span = dx * dx + dy * dy
    t = 0.0 if span == 0 else max(0.0, min(1.0, ((px - far.p1.x) * dx + (py - far.p1.y) * dy) / span))
    return (px + far.p1.x + t * dx) / 2.0, (py + far.p1.y + t * dy) / 2.0


parser = argparse.ArgumentParser(description="Measures M1 to M3 gaps under 18 nm in a GDS.")
parser.add_argument("gds", help="the layout, with every cell that it places")
parser.add_argument("--threads", type=int, default=4, help="threads for the deep region engine")
parser.add_argument("--places", help="write every gap (layer, x and y in um, gap in nm) to this file")
args = parser.parse_args()

if not os.path.isfile(args.gds):
    fail("no file " + args.gds)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail("%s has %d top cells" % (args.gds, len(tops)))
top = tops[0]
dbu = layout.dbu
store = db.DeepShapeStore()
store.threads = args.threads

min_space = int(round(MIN_SPACE_UM / dbu))
short_edge = int(round(SHORT_EDGE_UM / dbu))
print("%s: top cell %s, %.0f x %.0f um, database unit %g um" %
      (args.gds, top.name, top.dbbox().width(), top.dbbox().height(), dbu))

# ----------------------------------------------------------------------------
# Gaps by layer
# ----------------------------------------------------------------------------
# Euclidean distance between edges that face each other, within one polygon
# (notches) and between polygons, after merging. Edge lengths are those of
# the whole merged edges.
found = {}
lines = []
for name, number, datatype in LAYERS:
    index = layout.find_layer(number, datatype)
    if index is None:
        fail("%s has no %s (%d/%d) layer" % (args.gds, name, number, datatype))
    region = db.Region(top.begin_shapes_rec(index), store)
    if region.is_empty():
        fail("%s has no %s shapes" % (args.gds, name))

    pairs = region.space_check(min_space, True, db.Metrics.Euclidian)
    pairs.flatten()
    kinds = collections.Counter()
    places = []
    for pair in pairs.each():
        shortest = min(pair.first.length(), pair.second.length())
        kinds["short" if shortest <= short_edge else "long"] += 1
        x, y = gap_place(pair)
        places.append((x * dbu, y * dbu, pair.distance() * dbu))
        lines.append("%s %.3f %.3f %.1f\n" % (name, x * dbu, y * dbu, pair.distance() * dbu * 1000.0))
    places.sort(key=lambda place: (place[0], place[1]))
    found[name] = (kinds, places)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print("")
print("layer  gaps     at a short edge  both edges long")
for name, _, _ in LAYERS:
    kinds, places = found[name]
    print("%-5s  %7d  %15d  %15d" % (name, len(places), kinds["short"], kinds["long"]))

for name, _, _ in LAYERS:
    _, places = found[name]
    for x, y, distance in places[:PLACES_SHOWN]:
        print("%s gap %.1f nm at (%.3f, %.3f) um" % (name, distance * 1000.0, x, y))
    if len(places) > PLACES_SHOWN:
        print("%s and %d more" % (name, len(places) - PLACES_SHOWN))

if args.places:
    os.makedirs(os.path.dirname(os.path.abspath(args.places)), exist_ok=True)
    with open(args.places, "w") as handle:
        handle.writelines(lines)

total = sum(len(places) for _, places in found.values())
print("")
print("metal_space_gaps %d (M1 to M3 under %.0f nm)" % (total, MIN_SPACE_UM * 1000.0))
if total:
    print("0 passed, 1 failed")
    sys.exit(1)
print("1 passed, 0 failed")
