# Cividale-ECE

Cividale-ECE is the Cauchy Reed-Solomon parity update engine of a storage NIC.
When a host rewrites a 4 KiB data chunk of an erasure-coded stripe, the engine
forms the delta of the old and new data, multiplies it by the bit-matrix blocks
of the stripe's code profile and adds the four parity deltas into buffered
parity chunks, which it writes back to DRAM when the stripe leaves the buffer.
It accepts one 256-bit beat a cycle at 1.1 GHz (281.6 Gb/s) while stripes hit
in the buffer. The design is built in ASAP7 as a top level `ece_top` with two
hardened partitions, `ece_xor` (instance `u_xor`) and `ece_slice` (instances
`u_slice0` to `u_slice3`), and 33 SRAM macros, with memory BIST and scan.

![ece_slice after placement](runs/ece_slice/place.png)

LAYOUT_CAPTION

## Status

STATUS_PARAGRAPH

The table compares the specification's targets with the measured results.

TARGET_TABLE

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and macro models |
| `model/` | Python reference model, case generator and Murphi ordering models |
| `constraints/` | SDC of each level and mode (`func`, `bist`, `scan_shift`) |
| `flow/` | make-driven Tcl flow: per-block setup, floorplan, pins, grid, clock and ECO files |
| `scripts/` | the project's own checks (four-state, scan shift, SLVT share, floorplan) and CI |
| `signoff/` | sign-off configuration of each level, with the specification's limits |
| `doc/` | specification, interface, integration notes and design review table |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/` | inputs the project writes (`tests/cases/`) and check inputs |

## Tools

The flow needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, rumur
(for `make model`) and the sign-off command `signoff`, which judges every level.
Only SIGNOFF PASS counts as signed off.

## Use

| Command | Result |
|---|---|
| `scripts/ci.sh` | the test command: lock, design and testbench at every level, mutants, the slice through placement, early sign-off of every level, and the project's own checks |
| `make views` | both partitions to placement and their abstract views |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `make signoff` | every level to GDS and the whole sign-off |

`build/` holds every result and is made by the flow; it may be a link to a
scratch disk.
