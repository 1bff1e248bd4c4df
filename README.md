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

The routed parity slice `ece_slice` at RTL freeze: eight 256x128 macros in
four columns, one logic channel a bank, ports on the south edge.

## Status

The design is **not signed off**. The RTL is frozen at commit 412e632
(runs/freeze.rst), with five changes since, each for a report. Both
partitions are routed to GDS from the frozen RTL. On the current RTL (commit
56905d2) the slice's whole sign-off run gives SIGNOFF PASS, recorded in
`runs/signoff.csv`, and the XOR partition's seventh run passes DRC, LVS,
routing and every check but three: hold at its input registers (-8.9 ps at
FF), the slew limit on one net of 91 loads, and one output register 1.4 ps
past the port skew limit (runs/ece_top/eighth_build.rst).

The top's latest build, its eighth, is routed to GDS on the current RTL,
which gives each core unit a reset branch register of its own, and has a
whole sign-off run (run 5, runs/ece_top/eighth_build.rst). Run 5 passes
equivalence, crossings, macros, the static drop (1.82% VDD, 2.03% VSS
against 2.5%), structure and every function check, and is open on setup
(-384.7 ps at SS, the slice's read valid into the flush arbiter's count),
output setup (-116.6 ps at `ld_ready`), hold (-42.1 ps at SS and -51.0 ps
at FF at the ingress registers, -595.1 ps in scan shift on the APB
crossing), port skew (91.1 ps), clock slew, slew, routing (6,570 router
markers, mostly where the delta buses turn beside `u_slice1`), LVS (238
shorts), DRC (13 of 16 deck items) and levels (the XOR partition's misses).
On its netlists, with both partitions' final netlists, the scan shift run
(all 24 chains), the four-state run (0 unknown control outputs), the
gate-level BIST count (5,126 cycles, all 33 macros pass), the SLVT share
(6.2%) and the floorplan check pass. Flat timing misses setup by 421.4 ps
and hold by 60.3 ps at FF. The seventh build, one RTL change earlier, and
its run 4 are recorded in runs/ece_top/seventh_build.rst. The top's ECO
round is left out until it routes clean.

The open items stand in `signoff/pending`. The figures below come from the
runs recorded in `runs/`, at the commit that adds them.

The table compares the specification's targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps at SS, 0.63 V, 100 C, 5% OCV | slice +10.5 ps setup, +11.4 ps hold; XOR partition +5.7 ps setup, -8.9 ps hold (extracted, sign-off); top -384.7 ps setup at SS and -51.0 ps hold at FF, routed with 6,570 router markers (eighth build); flat -421.4 ps setup, -60.3 ps hold (eighth build) | sign-off runs on the current RTL; top sign-off run 5 and flat timing (runs/ece_top/eighth_build.rst) |
| Ingress throughput | 281.6 Gb/s | 281.63 Gb/s (2,560 beats in 2,560 cycles) | testbench `workload` run |
| BIST run length | at most 8,000 cycles, every macro | 5,126 cycles, 33 macros pass; a stuck bit fails exactly its macro, on RTL and on both partitions' netlists | `bist`, `bist_fault` runs, sign-off gatesim |
| Ingress to parity write | at most 11 cycles | 10 cycles, 11 with a parity wait (u_slice3) | specification 4.2, `parity` run |
| Utilization at RTL freeze | slice 52%, XOR partition 46% | 52.0% and 45.9% at floorplan | runs/freeze.rst |
| Channels between partitions | at most 12 um | 11.93 and 11.99 um, notch strip 11.88 um | top floorplan check on the placed top |
| SLVT share | at most 35% | slice 0.2%, XOR partition 1.0%; top 6.2% (routed, eighth build) | final databases (runs/ece_top/eighth_build.rst) |
| Static IR drop | 0.5% a partition, 2.5% top | slice and XOR partition pass; top 1.82% VDD, 2.03% VSS | sign-off ir; top sign-off run 5 (runs/ece_top/eighth_build.rst) |
| Scan | 24 chains, balanced within 10% | slice 472 x 4, XOR 588/589/589/589, top 1915/1916/1915/1916; all 24 shift clean through the routed top | final databases; scan shift run on the eighth routed top (runs/ece_top/eighth_build.rst) |
| Cells | about 114,000 (estimate) | synthesized: slice 9,270, XOR partition 22,892, top 24,651 of its own; 84,623 in all | synthesis at freeze |

`NUM_SLOTS` is 8, the largest legal value, because even at 8 slots the
slice synthesizes to 9,270 cells against its estimate of 20,000 (4,928 at 4
slots). No logic was added to reach an estimate.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and macro models |
| `model/` | Python reference model, case generator and Murphi ordering models |
| `constraints/` | SDC of each level and mode (`func`, `bist`, `scan_shift`) |
| `flow/` | make-driven Tcl flow: per-block setup, floorplan, pins, grid, clock and ECO files |
| `scripts/` | the project's own checks (four-state, scan shift, SLVT share, floorplan, flat timing, gate-level BIST count, supply bumps) and CI |
| `signoff/` | sign-off configuration of each level, with the specification's limits |
| `doc/` | specification, interface, integration notes and design review table |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/` | inputs the project writes (`tests/cases/`) and check inputs |

## Tools

The flow needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7
platform, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
rumur (for `make model`) and the sign-off command `signoff`, which judges every
level. Only SIGNOFF PASS counts as signed off.

## Use

| Command | Result |
|---|---|
| `scripts/ci.sh` | the test command: lock, design, testbench, coverage and mutants, both partitions through placement, early sign-off of every level, the flat timing cases and the project's own checks |
| `make views` | both partitions to GDS and their abstract and timing views |
| `make ece_top-final` | the top to GDS on those views (its global route still overflows, see Status) |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `make signoff` | every level to GDS, the whole sign-off of each level, flat timing, the gate-level BIST count, scan shift and four-state runs on the final netlists |

CI runs `scripts/ci.sh` (through `.ci/run`) in about 14 minutes. The
partitions are tested where they stand, by the top's testbench, and the
top's coverage and mutant draw cover the RTL of every level, so CI runs them
once, at the top's configuration.

`build/` holds every result and is made by the flow; it may be a link to a
scratch disk. Each stage reruns when the content of its inputs or settings
changes, and its thread count (`NUM_CORES`, 6 for the partitions and 12 for
the top) is kept fixed so that runs repeat exactly.
