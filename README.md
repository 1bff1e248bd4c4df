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

<img src="runs/ece_top/thirteenth_routed.png" width="300" alt="Routed engine, thirteenth build">

The whole engine as routed in the top's thirteenth build: `u_xor` and
`u_slice0` in the northwest row, `u_slice1` to `u_slice3` along the south
arm, the top's strips and the load port's margin around them and the DDR5
controller's quarter to the northeast (runs/ece_top/thirteenth_routed.rst).

## Status

The design is **not signed off**. The RTL was frozen at commit 412e632
(runs/freeze.rst), and eight changes have followed, each for a report or a
failing test. Two register every signal that crossed the L with logic on
its wire, and move the merge decision beside the sequencer with the merge
data kept by the load pins (runs/ece_top/ninth_build.rst). The last makes
the register file decline APB requests until the APB side has seen a core
reset, so that no write in flight across a short reset is performed after
it (runs/ece_top/apb_core_reset.rst). On the current RTL the
slice's whole sign-off run gives SIGNOFF PASS with its outline goal,
recorded in `runs/signoff.csv`, and the XOR partition's run 9 is open on its
three known misses: hold at its input registers (-8.9 ps at FF), slew on one
net of 91 loads and one output register 1.4 ps past the port skew limit.
Two XOR builds that answer them stopped in the ECO round on a router error
(runs/ece_xor/tree_fanout.rst), so the committed XOR flow is the one of run
7.

The top is routed on the current RTL in its thirteenth build
(runs/ece_top/thirteenth_routed.rst). Three builds aimed at its global
route overflow left it at 66,967, 48,807 and 49,260, most of it made by the
hold buffers that the tree's skew needs at FF, at the load pins and in the
south strip (runs/ece_top/twelfth_build.rst, thirteenth_build.rst). The
thirteenth build was therefore routed with its 48,807 overflow, and its
router ended three passes at 165,631 markers. Sign-off run 6 on it passes
equivalence with the synthesized netlist, crossings, macros, the bench,
gatesim, coverage, mutants, power and structure. It fails on size (35,061
cells against 33,000), on the comparison with the RTL (2,641 registers
reported differing, because synthesis renames the flip-flops of small
register arrays; a synthesis that keeps their names passes it and is left
for the next layout) and on the static drop (5.36% VDD, 5.60% VSS against 2.5%, at the
east end of the margin north of the northwest row). It is open on setup
(-475.1 ps at SS), hold (-76.5 ps at FF), port skew, clock slew, slew,
routing, LVS (337 shorts), DRC and levels. The project's M1 to M3 spacing
check finds no gap on either partition's GDS and 6,225 gaps under 18 nm on
the top's rebuilt from commit 6ec5d4f, where its route overflows
(runs/ece_top/metal_space.rst). Flat timing across the three
levels gives -446.3 ps setup at SS and -89.4 ps hold at FF. The top's ECO
round is left out until it routes clean.

The open items stand in `signoff/pending`. The figures below come from the
runs recorded in `runs/`, at the commit that adds them.

The table compares the specification's targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps at SS, 0.63 V, 100 C, 5% OCV | slice +10.5 ps setup, +11.4 ps hold; XOR partition +5.7 ps setup, -8.9 ps hold (extracted, sign-off); top -475.1 ps setup at SS and -76.5 ps hold at FF, routed with 48,807 global route overflow and 165,631 router markers (thirteenth build); flat -446.3 ps setup at SS, -89.4 ps hold at FF | sign-off runs on the current RTL; top sign-off run 6 and flat timing (runs/ece_top/thirteenth_routed.rst) |
| Ingress throughput | 281.6 Gb/s | 281.63 Gb/s (2,560 beats in 2,560 cycles) | testbench `workload` run |
| BIST run length | at most 8,000 cycles, every macro | 5,126 cycles, 33 macros pass; a stuck bit fails exactly its macro, on RTL and on both partitions' netlists | `bist`, `bist_fault` runs, sign-off gatesim |
| Ingress to parity write | at most 11 cycles | 10 cycles, 11 with a parity wait (u_slice3) | specification 4.2, `parity` run |
| Utilization at RTL freeze | slice 52%, XOR partition 46% | 52.0% and 45.9% at floorplan | runs/freeze.rst |
| Channels between partitions | at most 12 um | 11.93 and 11.99 um, notch strip 11.88 um | top floorplan check on the placed top |
| SLVT share | at most 35% | slice 0.2%, XOR partition 1.0%; top 3.2% (routed, thirteenth build) | final databases (runs/ece_top/thirteenth_routed.rst) |
| Static IR drop | 0.5% a partition, 2.5% top | slice and XOR partition pass; top 5.36% VDD, 5.60% VSS (fails, at the east end of the north margin) | sign-off ir; top sign-off run 6 (runs/ece_top/thirteenth_routed.rst) |
| Scan | 24 chains, balanced within 10% | slice 472 x 4, XOR 588/589/589/589, top 3194 x 4; all 24 shift clean through the routed top | final databases; scan shift run on the thirteenth routed top (runs/ece_top/thirteenth_routed.rst) |
| Cells | about 114,000 (estimate) | synthesized at freeze: slice 9,270, XOR partition 22,892, top 24,651 of its own, 84,623 in all; top on the current RTL 37,332 (35,061 besides buffers and ties, over the size limit of 33,000) | synthesis at freeze; top sign-off run 6 (runs/ece_top/thirteenth_routed.rst) |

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
| `scripts/` | the project's own checks (four-state, scan shift, SLVT share, floorplan, top wires over partitions, M1 to M3 spacing, flat timing, gate-level BIST count, supply bumps), the pin plan generator and CI |
| `signoff/` | sign-off configuration of each level, with the specification's limits |
| `doc/` | specification, interface, integration notes and design review table |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/` | inputs the project writes (`tests/cases/`) and check inputs |

## Tools

The flow needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7
platform, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
rumur (for `make model`) and the sign-off command `signoff`, which judges every
level. Only SIGNOFF PASS counts as signed off. The command's DRC deck
reports no M1 to M3 gap under 18 nm between an edge of 36 nm or less and a
longer one, and reads only a fifth of the top's die, so `scripts/check_metal_space.py`
stands in for that rule on every level's whole GDS (the `drc_short_edges`
row of `signoff/pending`).

## Use

| Command | Result |
|---|---|
| `scripts/ci.sh` | the test command: lock, design, testbench, coverage and mutants, both partitions through placement, early sign-off of every level, the flat timing cases and the project's own checks |
| `make views` | both partitions to GDS and their abstract and timing views |
| `make ece_top-final` | the top to GDS on those views (its global route still overflows, see Status) |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `make signoff` | every level to GDS, the whole sign-off of each level, flat timing, the gate-level BIST count, scan shift and four-state runs on the final netlists, the top-wire check and the bound assertions of the testbench |
| `make pin-plan` | doc/pin_plan.rst from the three final databases |

CI runs `scripts/ci.sh` (through `.ci/run`) in about 19 minutes. The
partitions are tested where they stand, by the top's testbench, and the
top's coverage and mutant draw cover the RTL of every level, so CI runs them
once, at the top's configuration.

`build/` holds every result and is made by the flow; it may be a link to a
scratch disk. Each stage reruns when the content of its inputs or settings
changes, and its thread count (`NUM_CORES`, 6 for the partitions and 12 for
the top) is kept fixed so that runs repeat exactly.
