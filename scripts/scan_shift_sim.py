#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEMPLATE  = os.path.join(ROOT, "tests/scan/scan_shift_tb.sv.in")
CELL_DIR  = "$FLOW_HOME/platforms/asap7/verilog/stdcell"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L)\b")
BALANCE   = 1.10

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH     = re.compile(r"^D[HL]Lx")
BUFFER    = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER  = re.compile(r"^(INVx|CKINVDC)")
AND_GATE  = re.compile(r"^AND2x")


def base_type(kind):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", kind)


parser = argparse.ArgumentParser(description="Traces and shifts every scan chain of a netlist.")
parser.add_argument("netlists", nargs="+", help="gate netlists (Verilog, ASAP7 cells) or one .odb")
parser.add_argument("--top", required=True)
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--scan-en", default="scan_en")
parser.add_argument("--test-mode", default="test_mode", help="held at 1 where the port exists")
parser.add_argument("--clock", action="append", default=[],
                    help="clock port, driven by the shift clock (default: clk and pclk where present)")
parser.add_argument("--hold", action="append", default=[],
                    help="PORT=VALUE for any other input (default: rst_n=1 and presetn=1 where present)")
parser.add_argument("--block-size", type=int, default=0,
                    help="chains per block for the balance check (default: all chains in one block)")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--work", default=os.path.join(ROOT, "build/scan"))
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
netlists = []
for pattern in args.netlists:
    found = sorted(glob.glob(os.path.expandvars(pattern)))
    if not found:
        print("error: no file matches " + pattern)
        print("0 passed, 1 failed")
        sys.exit(1)
    netlists.extend(os.path.abspath(name) for name in found)

# A database is written out as Verilog first.
for index, name in enumerate(netlists):
    if name.endswith(".odb"):
        written = os.path.join(args.work, os.path.basename(name)[:-4] + ".v")
        script  = "read_db {%s}\nwrite_verilog {%s}\n" % (name, written)
        result  = subprocess.run(["openroad", "-exit", "-no_splash", "/dev/stdin"],
                                 input=script, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(written):
            print(result.stdout[-2000:] + result.stderr[-2000:])
            print("error: openroad could not write %s as Verilog" % name)
            print("0 passed, 1 failed")
            sys.exit(1)
        netlists[index] = written

passed   = 0
failed   = 0
problems = []


def give_up(message):
    print("error: " + message)
    print("%d passed, %d failed" % (passed, failed + 1))
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------

# Yosys flattens the hierarchy and numbers every net bit, so assignments and
# port connections between levels resolve to a single bit number.
design_json = os.path.join(args.work, "design.json")
script = "; ".join(["read_verilog %s" % name for name in netlists] +
                   ["hierarchy -top %s" % args.top, "flatten", "write_json %s" % design_json])
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout + result.stderr)
    give_up("yosys could not read the netlist")

with open(design_json) as handle:
    top = json.load(handle)["modules"][args.top]
ports = top["ports"]
cells = {name: cell for name, cell in top["cells"].items() if not cell["type"].startswith("$")}

for name in [args.scan_in, args.scan_out, args.scan_en]:
    if name not in ports:
        give_up("%s has no port %s" % (args.top, name))
chain_count = len(ports[args.scan_in]["bits"])
if len(ports[args.scan_out]["bits"]) != chain_count:
    give_up("%s and %s differ in width" % (args.scan_in, args.scan_out))

loads = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if isinstance(bit, int):
                loads.setdefault(bit, []).append((name, pin))

# An AND gate with scan_en or test_mode on its other input passes the chain
# in shift mode (a scan output gated off in functional mode).
# A partition's output gates take scan_en from the top's enable tree, so
# every net that buffers or an even number of inverters drive from the port
# counts as the enable too.
enables = set(ports[args.scan_en]["bits"])
if args.test_mode in ports:
    enables.update(ports[args.test_mode]["bits"])
queue = [(bit, 0) for bit in enables if isinstance(bit, int)]
seen  = set(queue)
while queue:
    net, inversion = queue.pop()
    for name, pin in loads.get(net, []):
        kind = base_type(cells[name]["type"])
        if pin != "A":
            continue
        if BUFFER.match(kind):
            step = (cells[name]["connections"]["Y"][0], inversion)
        elif INVERTER.match(kind):
            step = (cells[name]["connections"]["Y"][0], inversion ^ 1)
        else:
            continue
        if step not in seen:
            seen.add(step)
            queue.append(step)
            if step[1] == 0:
                enables.add(step[0])

output_bit = {}
for index, bit in enumerate(ports[args.scan_out]["bits"]):
    if isinstance(bit, int):
        output_bit.setdefault(bit, []).append(index)


def next_elements(bit):
    # Every scan input or scan output reached from a net through buffers,
    # inverters and lockup latches, with the inversion and latches passed.
    found  = []
    queue  = [(bit, 0, [])]
    seen   = set()
    while queue:
        net, inversion, latches = queue.pop()
        if (net, inversion) in seen:
            continue
        seen.add((net, inversion))
        for index in output_bit.get(net, []):
            found.append((("port", index), inversion, latches))
        for name, pin in loads.get(net, []):
            kind = base_type(cells[name]["type"])
            wires = cells[name]["connections"]
            if SCAN_FLOP.match(kind) and pin == "SI":
                found.append((("flop", name), inversion, latches))
            elif LATCH.match(kind) and pin == "D":
                queue.append((wires["Q"][0], inversion, latches + [name]))
            elif BUFFER.match(kind) and pin == "A":
                queue.append((wires["Y"][0], inversion, latches))
            elif INVERTER.match(kind) and pin == "A":
                queue.append((wires["Y"][0], inversion ^ 1, latches))
            elif AND_GATE.match(kind) and pin in ("A", "B"):
                other = wires["B" if pin == "A" else "A"][0]
                if other in enables:
                    queue.append((wires["Y"][0], inversion, latches))
    return found


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(base_type(cell["type"]))}
chains     = []
on_chain   = set()

for k in range(chain_count):
    chain = {"length": 0, "invert": 0, "latches": 0, "error": None, "first": None, "last": None}
    chains.append(chain)
    bit = ports[args.scan_in]["bits"][k]
    element = "%s[%d]" % (args.scan_in, k)
    if not isinstance(bit, int):
        chain["error"] = "%s is tied to a constant" % element
        continue
    while True:
        found = next_elements(bit)
        if not found:
            chain["error"] = "%s reaches no scan input or %s" % (element, args.scan_out)
            break
        if len(found) > 1:
            chain["error"] = "%s reaches %d scan inputs or outputs (%s)" % (
                element, len(found), ", ".join(str(item[0][1]) for item in found[:4]))
            break
        (kind, name), inversion, latches = found[0]
        chain["invert"]  ^= inversion
        chain["latches"] += len(latches)
        if kind == "port":
            if name != k:
                chain["error"] = "chain from %s[%d] ends at %s[%d]" % (args.scan_in, k, args.scan_out, name)
            break
        if name in on_chain:
            chain["error"] = "%s is reached twice" % name
            break
        on_chain.add(name)
        chain["length"] += 1
        chain["invert"] ^= 1
        chain["first"] = chain["first"] or name
        chain["last"] = name
        element = name
        bit = cells[name]["connections"]["QN"][0]

# ----------------------------------------------------------------------------
# Simulation files
# ----------------------------------------------------------------------------

# The kit's flip-flops and latches are UDPs that update in the active region,
# so a clock buffer chain races with them at zero delay. They are replaced by
# models that update with nonblocking assignments.
def sequential_model(kind):
    stem = base_type(kind)
    head = "module %s " % kind
    if re.match(r"^SDFH", stem):
        return head + "(output reg QN, input D, SE, SI, CLK);\n  always @(posedge CLK) QN <= !(SE ? SI : D);\nendmodule\n"
    if re.match(r"^SDFL", stem):
        return head + "(output reg QN, input D, SE, SI, CLK);\n  always @(negedge CLK) QN <= !(SE ? SI : D);\nendmodule\n"
    if re.match(r"^DFFASRHQN", stem):
        return (head + "(output reg QN, input D, RESETN, SETN, CLK);\n"
                "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= !D;\nendmodule\n")
    if re.match(r"^DFFHQN", stem):
        return head + "(output reg QN, input D, CLK);\n  always @(posedge CLK) QN <= !D;\nendmodule\n"
    if re.match(r"^DFFHQ", stem):
        return head + "(output reg Q, input D, CLK);\n  always @(posedge CLK) Q <= D;\nendmodule\n"
    if re.match(r"^DFFLQN", stem):
        return head + "(output reg QN, input D, CLK);\n  always @(negedge CLK) QN <= !D;\nendmodule\n"
    if re.match(r"^DFFLQ", stem):
        return head + "(output reg Q, input D, CLK);\n  always @(negedge CLK) Q <= D;\nendmodule\n"
    if re.match(r"^DLL", stem):
        return head + "(output reg Q, input D, CLK);\n  always @(CLK or D) if (!CLK) Q <= D;\nendmodule\n"
    if re.match(r"^DHL", stem):
        return head + "(output reg Q, input D, CLK);\n  always @(CLK or D) if (CLK) Q <= D;\nendmodule\n"
    if re.match(r"^ICG", stem):
        return (head + "(output GCLK, input ENA, SE, CLK);\n  reg enable;\n"
                "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;\n"
                "  assign GCLK = CLK & enable;\nendmodule\n")
    return None


def rvt(kind):
    return VT_SUFFIX.sub("_ASAP7_75t_R", kind)


cell_files = [name for name in sorted(glob.glob(os.path.join(os.path.expandvars(CELL_DIR), "*.v")))
              if "_SEQ_" not in name and os.path.basename(name) != "dff.v"]
if not cell_files:
    give_up("no cell models in " + os.path.expandvars(CELL_DIR))
defined = set()
for name in cell_files:
    with open(name, errors="replace") as handle:
        defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
with open(design_json) as handle:
    defined.update(json.load(handle)["modules"].keys())

sim_files = list(cell_files)
# The netlists of the levels may share a file name (final.v), so each copy
# is numbered.
for index, name in enumerate(netlists):
    with open(name, errors="replace") as handle:
        text = handle.read()
    copy = os.path.join(args.work, "rvt_%d_%s" % (index, os.path.basename(name)))
    with open(copy, "w") as handle:
        handle.write(VT_SUFFIX.sub("_ASAP7_75t_R", text))
    sim_files.append(copy)

# Macros and any other cell without a model are left as empty shells, since
# no scan path runs through them.
models = ["`timescale 1ns / 1ps\n"]
shells = []
widths = {}
for cell in cells.values():
    kind = rvt(cell["type"])
    widths.setdefault(kind, {})
    for pin, bits in cell["connections"].items():
        widths[kind][pin] = max(widths[kind].get(pin, 0), len(bits))
for kind in sorted(widths):
    model = sequential_model(kind)
    if model:
        models.append(model)
    elif kind not in defined:
        pins = sorted(widths[kind])
        body = "".join("  input [%d:0] %s;\n" % (widths[kind][pin] - 1, pin) for pin in pins)
        models.append("module %s (%s);\n%sendmodule\n" % (kind, ", ".join(pins), body))
        shells.append(kind)
model_file = os.path.join(args.work, "shift_models.v")
with open(model_file, "w") as handle:
    handle.write("\n".join(models))
sim_files.append(model_file)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

clocks = args.clock or [name for name in ("clk", "pclk") if name in ports]
holds  = {}
for text in args.hold or [name + "=1" for name in ("rst_n", "presetn") if name in ports]:
    name, value = text.split("=")
    holds[name] = int(value, 0)
holds[args.scan_en] = 1
if args.test_mode in ports:
    holds[args.test_mode] = 1

connections = []
for name, port in ports.items():
    width = len(port["bits"])
    if name == args.scan_in:
        value = "scan_in"
    elif name == args.scan_out:
        value = "scan_out"
    elif port["direction"] != "input":
        value = ""
    elif name in clocks:
        value = "test_clock"
    else:
        value = "%d'd%d" % (width, holds.get(name, 0))
    connections.append("    .%-12s (%s)" % (name, value))

lengths = [chain["length"] for chain in chains]
span    = max(lengths + [0]) + 8
setup   = []
for k, chain in enumerate(chains):
    length = chain["length"] if chain["error"] is None else 0
    setup.append("    length[%d] = %d;" % (k, length))
    setup.append("    invert[%d] = 1'b%d;" % (k, chain["invert"]))

with open(TEMPLATE) as handle:
    bench = handle.read()
bench = (bench.replace("@TOP@", args.top)
              .replace("@CHAINS@", str(chain_count))
              .replace("@SPAN@", str(span))
              .replace("@SEED@", str(args.seed))
              .replace("@CONNECTIONS@", ",\n".join(connections))
              .replace("@CHAIN_SETUP@", "\n".join(setup)))
bench_file = os.path.join(args.work, "scan_shift_tb.sv")
with open(bench_file, "w") as handle:
    handle.write(bench)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

image   = os.path.join(args.work, "scan_shift_tb.vvp")
command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench_file] + sim_files
result  = subprocess.run(command, capture_output=True, text=True)
with open(os.path.join(args.work, "compile.log"), "w") as handle:
    handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
if result.returncode != 0:
    print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "error" in line)[:4000])
    give_up("iverilog failed (%s)" % os.path.join(args.work, "compile.log"))

try:
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    give_up("simulation ran past %d s" % args.timeout)
with open(os.path.join(args.work, "sim.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
if "SHIFT DONE" not in result.stdout:
    print(result.stdout[-4000:] + result.stderr[-4000:])
    give_up("simulation did not finish")

shifted = {}
for line in result.stdout.splitlines():
    match = re.match(r"CHAIN (\d+) compared (\d+) mismatches (\d+)", line)
    if match:
        shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    elif line.startswith("chain "):
        print(line)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print("%d chains, %d of %d scan flops on them, shift clock on %s, held: %s"
      % (chain_count, len(on_chain), len(scan_flops), ", ".join(clocks) or "no port",
         ", ".join("%s=%d" % item for item in sorted(holds.items()))))
if shells:
    print("note: no model for %s (left empty)" % ", ".join(shells))

print("")
print("chain  length  latches  inverts  compared  mismatches  result")
for k, chain in enumerate(chains):
    compared, mismatches = shifted.get(k, (0, 0))
    good = chain["error"] is None and chain["length"] > 0 and compared > 0 and mismatches == 0
    print("%5d  %6d  %7d  %7s  %8d  %10d  %s" % (
        k, chain["length"], chain["latches"], "yes" if chain["invert"] else "no",
        compared, mismatches, "pass" if good else "FAIL"))
    if chain["error"]:
        print("       trace: " + chain["error"])
    elif chain["length"] == 0:
        print("       trace: no scan flop between %s[%d] and %s[%d]" % (args.scan_in, k, args.scan_out, k))
    passed += good
    failed += not good

loose = len(scan_flops) - len(on_chain)
if loose:
    print("\n%d scan flops lie on no chain (for example %s)" % (loose, sorted(scan_flops - on_chain)[0]))
    failed += 1

size = args.block_size or chain_count
print("")
print("block  chains  shortest  longest  ratio  result")
for first in range(0, chain_count, size):
    group = lengths[first:first + size]
    ratio = max(group) / min(group) if min(group) > 0 else float("inf")
    good  = ratio <= BALANCE
    print("%5d  %2d-%-3d  %8d  %7d  %5.3f  %s" % (
        first // size, first, first + len(group) - 1, min(group), max(group), ratio,
        "pass" if good else "FAIL"))
    passed += good
    failed += not good

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
