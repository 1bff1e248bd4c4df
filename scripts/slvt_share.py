#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Threshold flavour shares of a netlist or database
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

LIMIT_PCT  = 35.0
FLAVOURS   = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME  = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL   = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE   = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M | re.S)
KEYWORDS   = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

ODB_SCRIPT = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
for instance in database.getChip().getBlock().getInsts():
    print("MASTER", instance.getMaster().getName())
"""


def fail(message):
    print("error: " + message)
    print("0 passed, 1 failed")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

def verilog_masters(files, top):
    # Each module keeps the types it instantiates, and a module instantiated
    # several times counts its cells once per instance.
    modules = {}
    for name in files:
        with open(name, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            body = match.group(2)
            kinds = [item.group(1) for item in INSTANCE.finditer(body)
                     if item.group(1) not in KEYWORDS]
            modules[match.group(1)] = kinds

    if not modules:
        fail("no module in " + ", ".join(files))
    if top is None:
        used = {kind for kinds in modules.values() for kind in kinds}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            fail("give --top, the netlist has %d top modules (%s)" % (len(roots), ", ".join(roots[:5])))
        top = roots[0]
    if top not in modules:
        fail("no module " + top)

    counts = {}

    def expand(name, weight, depth):
        if depth > 64:
            fail("module hierarchy too deep below " + top)
        for kind in modules[name]:
            if kind in modules:
                expand(kind, weight, depth + 1)
            else:
                counts[kind] = counts.get(kind, 0) + weight

    expand(top, 1, 0)
    return top, counts


# ----------------------------------------------------------------------------
# OpenROAD databases
# ----------------------------------------------------------------------------

def odb_masters(path):
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "/dev/stdin", path],
                            input=ODB_SCRIPT, capture_output=True, text=True)
    counts = {}
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            kind = line.split()[1]
            counts[kind] = counts.get(kind, 0) + 1
    if result.returncode != 0 or not counts:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("openroad could not read " + path)
    return counts


# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Counts cells by threshold flavour.")
parser.add_argument("files", nargs="+", help="one .odb, or Verilog netlists of one design")
parser.add_argument("--top", help="top module of the Verilog netlists")
parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest SLVT share, percent")
args = parser.parse_args()

for name in args.files:
    if not os.path.isfile(name):
        fail("no file " + name)

if args.files[0].endswith(".odb"):
    if len(args.files) > 1:
        fail("give one database")
    design = args.files[0]
    counts = odb_masters(args.files[0])
else:
    design, counts = verilog_masters(args.files, args.top)

totals   = {flavour: 0 for flavour in FLAVOURS.values()}
physical = 0
other    = {}
for kind, count in counts.items():
    match = CELL_NAME.search(kind)
    if match and PHYSICAL.match(kind):
        physical += count
    elif match:
        totals[FLAVOURS[match.group(1)]] += count
    else:
        other[kind] = count

cells = sum(totals.values())
if cells == 0:
    fail("no standard cell in " + design)

print("%s: %d cells (%d fill, tap and decap cells left out)" % (design, cells, physical))
if other:
    print("not counted: %s" % ", ".join("%s x%d" % item for item in sorted(other.items())))
print("")
print("flavour  cells   share")
for flavour in ("SLVT", "LVT", "RVT"):
    print("%-7s  %6d  %5.1f%%" % (flavour, totals[flavour], 100.0 * totals[flavour] / cells))

share = 100.0 * totals["SLVT"] / cells
print("")
print("slvt_share %.1f%% (limit %.0f%%)" % (share, args.limit))
if share > args.limit:
    print("0 passed, 1 failed")
    sys.exit(1)
print("1 passed, 0 failed")
