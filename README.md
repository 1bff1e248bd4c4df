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

<img src="runs/ece_slice/final.png" width="240" alt="Routed parity slice">

The routed parity slice `ece_slice`: eight 256x128 macros in four columns,
one logic channel a bank, ports on the south edge.

## Status

The design is **not signed off**. Every level is placed at full size with
setup met at SS. Both partitions are routed to GDS. The slice's first whole
sign-off run closed timing in every mode and corner with DRC and LVS clean
(runs/ece_slice/signoff_first.rst); its second run, after an ECO round,
failed on -30 ps of setup and on routing and DRC markers that the ECO
re-route made (runs/ece_slice/final.rst), so the best slice database is the
flow's routed one. The XOR partition misses 51 ps of setup and 44 ps of hold
at its ingress registers. The top is placed but has no clock tree or routing
yet. The open items stand in `signoff/pending`. The
figures below come from the runs recorded in `runs/`, at the commit that
adds them.

The table compares the specification's targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps at SS, 0.63 V, 100 C, 5% OCV | slice +3.6 ps setup, +2.3 ps hold (routed, extracted); XOR partition +21.5 ps and top +10.5 ps (placed) | slice sign-off run 1; placement runs |
| Ingress throughput | 281.6 Gb/s | 281.63 Gb/s (2,560 beats in 2,560 cycles) | testbench `workload` run |
| BIST run length | at most 8,000 cycles, every macro | 5,126 cycles, 33 macros pass; a stuck bit fails exactly its macro | `bist`, `bist_fault` runs |
| Ingress to parity write | at most 11 cycles | 10 cycles, 11 with a parity wait (u_slice3) | specification 4.2, `parity` run |
| Utilization at RTL freeze | slice 52%, XOR partition 46% | 52.0% and 46.0% at floorplan | placement runs |
| Channels between partitions | at most 12 um | 11.88 to 11.99 um | top placement |
| SLVT share | at most 35% | slice 0%, XOR partition 0.02%, top 1.7% | placement runs |
| Static IR drop | 0.5% a partition, 2.5% top | slice 0.88% (fails) | slice sign-off run 1 |
| Scan | 24 chains, balanced within 10% | slice 469/469/469/470, XOR 586/587/586/587, top 1873/1874/1873/1874 | placement runs |
| Cells | about 114,000 (estimate) | synthesized: slice 9,292, XOR partition 23,095, top 24,449 of its own; 84,712 in all | synthesis |

`NUM_SLOTS` is 8, the largest legal value, because even at 8 slots the
slice synthesizes to 9,292 cells against its estimate of 20,000 (4,928 at 4
slots). No logic was added to reach an estimate.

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

CI runs `scripts/ci.sh` (through `.ci/run`) in about 14 minutes. The
partitions are tested where they stand, by the top's testbench, and the
top's mutant draw covers the RTL of every level, so CI runs the testbench and
mutants once, at the top's configuration.

`build/` holds every result and is made by the flow; it may be a link to a
scratch disk.
