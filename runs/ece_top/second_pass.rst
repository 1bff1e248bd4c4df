.. ============================================================================
.. second_pass.rst
.. Top's second routed build: strip trees and control holds
.. ============================================================================

Top: second routed build and sign-off run
=========================================

This record follows ``first_pass.rst`` and builds the top again from its
floorplan with the committed flow (12 threads), on the same frozen
partitions. It acts on the two analyses of that record: one register
tree a strip, and the sequencer and load request registers held beside
the registers they drive. It also mends the two faults that stopped the
first pass's checks: the scan enable tree's name clash and the final
stage's clock report.

1 Placement
-----------

What changed before global placement (``flow/ece_top/bus_stages.tcl``):

- The sequencer and the ingress control registers (628) are held in the
  west strip at y 366 to 402 um, beside the descriptor, completion and
  head registers that they enable, at 45% of each row's width; the load
  port's merge pointers went with them.
- The load request issue, queue and pending registers (121) are held in
  the notch strip at x 360 to 440 um, beside the load request port.
- The core reset synchronizer is held at the foot of the west strip.
- The flush FIFO's 2,056 entry registers take every other lane (24 lanes
  over 47 rows), so that their read select and hold buffers have room
  between them.

The placement stage stopped twice in its setup repair after detailed
placement, with ``ODB-0372`` on ``ctl_valid[3]``: the resizer's pin swap
took a net across the XOR partition's edge, which the top marks
dont_touch, off an AND3. The flow's switch for pin swaps does not reach
the placement stage, so the top's legalization hook
(``flow/ece_top/rows.tcl``) now leaves pin swaps, gate clones and buffer
removal out of every setup repair. The stage was resumed from its
resized global placement, which those switches do not touch.

.. code-block:: text

   setup WNS slow   -434.0 ps        (first pass -589.0 ps)
   setup TNS slow   -76210.8 ps      (first pass -192585 ps)
   hold WNS fast    -2.1 ps
   cells            31690
   utilization      48.5%

Two of the holds cost setup, read on the resized global placement with
ideal clocks: the merge pointer ``u_load_port.merge_read`` (444
endpoints, -830 ps), whose read select stands with the merge entries in
the south strip, and the core reset synchronizer (343 endpoints,
-1,242 ps), whose loads span the whole L. The repair after legalization
left them at -434.0 ps (reset synchronizer to ``cpl_valid``) and
-280.9 ps (``u_load_port.pending_beat`` to the merge entries), the two
worst paths of the placed top. Both holds are taken out again for the
next build (section 3).

2 Clock tree
------------

The register tree is now one tree a strip (``flow/ece_top/clock.tcl``,
strip trees): the clock sinks are grouped by strip, each group gets a
BUFx24 root at its centroid, the tree builder is given the three root
nets and pclk's, and each root is then fed from the clock pin by a line
of BUFx12f repeaters every 60 um along the rows and padded to the latest
strip's mean arrival at SS. The delta stages and the other registers that
capture from ``u_xor``'s outputs are moved with the input port registers.

.. code-block:: text

   Strip south: 580 clock sinks, root at (230.0, 30.0) um.
   Strip west: 900 clock sinks, root at (5.0, 360.0) um.
   Strip notch: 385 clock sinks, root at (270.0, 230.0) um.
   Strip south root fed through 2 repeaters over 80 um.
   Strip west root fed through 9 repeaters over 495 um.
   Strip notch root fed through 11 repeaters over 615 um.
   Strip south, round 2: mean 620.7 ps, latest 629.8 ps, 0 delay cells.
   Strip west, round 2: mean 611.1 ps, latest 629.8 ps, 0 delay cells.
   Port registers at slow: 2716, from -30.8 to 62.2 ps about the mean 707.5 ps.
   Port registers at fast: 2716, from -20.0 to 45.0 ps about the mean 450.8 ps.

Register arrivals at the tree stage (placement parasitics, no derate),
read from the stage's database:

========= ========== ================= =================
Strip     Registers  FF min to max     SS min to max
========= ========== ================= =================
south     4,016      392.4 to 495.1    634.3 to 759.4
west      2,478      415.9 to 492.6    654.1 to 759.9
notch     912        415.3 to 495.8    647.7 to 770.0
========= ========== ================= =================

The spread at FF is 103 ps over the whole top, against 204 ps on the
single tree. The stage report:

.. code-block:: text

   setup WNS slow   -484.2 ps        (first pass -574.8 ps)
   setup TNS slow   -192894.5 ps     (first pass -467382.6 ps)
   hold WNS slow    -19.2 ps
   hold WNS fast    -10.4 ps         (first pass -81.2 ps)
   hold TNS fast    -13.3 ps         (first pass -19468.7 ps)
   hold buffers     6379             (first pass 7552)
   clock buffers    328

The hold repair ended with two endpoints below zero: the scan path into
the core reset synchronizer's first stage (-10.4 ps at FF) and
``ing_first`` to ``u_ingress.chunk_open`` (-2.9 ps). The worst setup
paths are the core reset synchronizer to ``cpl_valid`` (-484.2 ps) and
``fl_ready`` to the flush arbiter's ``count`` (-447.5 ps).

3 Global route
--------------

The global route stage (five iterations, as in the first pass) ended
with three times the first pass's overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2100525        452988           21.57%            10 /  1 / 6500
   M6             1396978        255389           18.28%             8 /  0 / 17856
   Total         13606426       2512198           18.46%            25 / 11 / 25699

The flush FIFO's lanes keep only a thin line of vertical overflow along
the die's south edge (x 250 to 360 um). The overflow now lies in rows
of horizontal cells over ``u_xor`` and the west half of ``u_slice1``,
and along the channel row between them, with a smaller column over
``u_slice3`` under the notch strip's load request box:

.. image:: grt_second_pass_congestion.png
   :width: 60%

The top has no horizontal layer over a partition (M2, M4 and M6 are the
partitions' own, and only M7 crosses them), so these cells have no
horizontal capacity at all. The nets that cross them start in the west
strip's control box (y 366 to 402 um): with the sequencer there, its
buses to ``u_xor``, the slices and the flush arbiter must run down the
19 um strip to the channel row, and the router took the straight way
across the partitions with overflow instead. The control box therefore
belongs at the foot of the strip, beside the channel row, or in the
channel row's west end, and the load request box wants the same check
against the notch strip's tracks.

Timing on global route parasitics:

.. code-block:: text

   setup WNS slow   -697.0 ps
   setup TNS slow   -363560.6 ps
   hold WNS fast    -122.0 ps
   hold TNS fast    -24068.1 ps

The worst setup paths run from ``g_control[2].pipe_valid`` into
``u_slice2`` (-697.0 ps) and from the core reset synchronizer to
``cpl_valid`` (-674.9 ps) and into ``u_slice1`` (-518.3 ps); the worst
hold path is ``u_xor`` to ``u_delta1_stage`` (-122.0 ps at FF), whose
boundary nets the router detoured round the overflow.

A scratch placement of the same commit without the merge pointer and
reset synchronizer holds (3 threads, placement stage only) ended at
-335.6 ps setup and -8,007.8 ps TNS, against -434.0 ps and -76,210.8 ps
with them; its worst path is still the reset synchronizer to
``cpl_valid``.

4 Detailed route and final stage
--------------------------------

With that overflow the route was cut to two passes for this build
(``DETAILED_ROUTE_END_ITERATION = 1``); it took 51 minutes on 12 threads
(peak 21.2 GB) and left 45,503 markers (76,736 after the first pass).
The routed wire is 1,443,589 um with 691,423 vias. By place, of the
32,386 marker boxes in the route's DRC report, 13,507 lie over the
partitions where the global route overflowed, 11,195 in the south strip
(7,782 of them in x 240 to 320 um, the flush FIFO), 4,820 in the west
strip and 2,864 in the channel and notch rows.

The final stage ran to its end for the first time: fill, GDS with both
partitions' layouts, the stage check (``CHECKS PASSED after final``,
chains 1873/1874/1873/1874), the timing report, the clock report at each
corner and the picture. Its figures, on the extracted parasitics:

.. code-block:: text

   setup WNS slow   -729.4 ps
   setup TNS slow   -509917.0 ps
   hold WNS slow    -59.2 ps
   hold WNS fast    -57.6 ps        (first pass, sign-off run: -189.6 ps)
   hold TNS fast    -5435.6 ps
   hold buffers     6379
   clock buffers    328
   mean register arrival at SS   739.3 ps
   u_slice0 clock pin 531.8 ps, u_slice1 441.3, u_slice2 460.7, u_slice3 448.3, u_xor 510.0 (SS)

``u_slice0``'s feed, 600 um along the rows, arrives about 80 ps later
than the other slices' with routed parasitics; it was balanced on
placement estimates.

.. image:: second_pass_final.png
   :width: 60%

5 Sign-off run 2
----------------

The whole sign-off run of the top on that GDS and database (42 minutes)
ended so:

.. code-block:: text

   SIGNOFF FAIL ece_top (not signed off): 13 passed; failed: gatesim, equiv, rtl, power, parasitics;
   open: structure, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical, levels, record;
   not applicable: frozen, antenna, rebuilt, faults
   fail setup/func/SS: -0.58566 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to u_slice1/rst_n;
        2555 of 16977 endpoints miss, by 506.7 ns in all
   fail output_setup/func/SS: -0.73008 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to cpl_valid
   fail hold/func/FF: -0.057597 ns (at least 0), u_xor/delta1[37] to u_delta1_stage.q[37]$_DFF_P_/D;
        288 of 16968 endpoints miss, by 5.56 ns in all
   fail port_skew/func/SS/clk: 0.08896 ns (at most 0.04545), u_core_reset_sync.stage2$_DFF_P_/CLK
        at 0.8282, mean 0.7393; 170 of 1949 port registers over
   fail drop/VDD: 2.6353 % (at most 2.5), 18.4 mV at clkbuf_leaf_15_clkstrip_notch_net (384.156, 236.79)
   fail drop/VSS: 3.1366 % (at most 2.5), 22 mV at clkload133 (384.21, 236.52)
   fail shorts: 943 shorts: ing_new[83] to u_ingress.head_old[64], ...
   fail rule/M4.AUX.3: 563 of 'M4 may not bend' at (294.13, 23.76) in ece_top, ...

Every check that reads the final netlist ran this time. The five failed
checks (gatesim, equiv, rtl, power, parasitics) failed only because they
passed while their pending rows still stood; the rows are gone. Against
run 1, hold at FF went from -189.6 to -57.6 ps (1,953 to 288 endpoints),
port skew from 157.4 to 89.0 ps (1,871 to 170 port registers over) and
setup at SS from -673.2 to -585.7 ps (3,250 to 2,555 endpoints). The
routing, LVS and DRC misses grew with the two-pass route.

Three checks found misses that no row named:

- structure: 25 constant outputs (``cpl_data[31:17]``, ``fl_addr[4:0]``,
  ``ld_req_addr[4:0]``) and 2 unread inputs (``ing_desc[23:22]``). Each is
  the interface's own (zero completion bits, 32-byte aligned addresses,
  a reserved descriptor field), so they are now listed under ``[[allow]]``
  in ``signoff/ece_top.toml`` with the interface's section.
- crossings: 116 crossings with no ``[[crossing]]`` entry, the APB register
  handshake and the reset synchronizers of the specification's section 2.
  They are now listed. A run of ``--only crossings,structure`` on the same
  database then passed structure and left one real miss in crossings:

  .. code-block:: text

     fail synchroniser/u_core_reset_sync.stage2: u_core_reset_sync.stage2 to u_core_reset_pclk_sync.stage1:
          stage 1 of 2 (u_core_reset_pclk_sync.stage1) must feed one flip-flop of its own clock and
          nothing else, and feeds scan_lockup_0_0, u_core_reset_pclk_sync.stage2

  A top scan chain leaves that first stage for its lockup latch; the
  top's stitch (``flow/ece_top/scan.tcl``) must end its pclk segment on
  another register.
- ir: the grid's drop now runs at the top and is over the limit at the
  notch strip's clock leaves.

The whole run was not repeated with the new entries.

6 The project's own runs on the routed top
------------------------------------------

Each ran on the routed top's netlist with both partitions' final
netlists:

- BIST gate cycles: 38 of 38 checks pass, 5,126 cycles within 8,000,
  every macro's fail bits clear. The first attempt stopped in Verilator,
  because the script modelled only the ICGx2 clock gate and the top's gate
  copies are ICGx4; the script now models every drive.
- Four-state run: 326 core cycles after reset, 0 unknown control
  outputs.
- Scan shift: the top's four chains (1,873 and 1,874 flops, one lockup
  latch) shift clean with 0 mismatches. The 20 partition chains are not
  traced through the top ("reaches no scan input or scan_out"), while
  each partition's chains shift clean alone; the cause, in the script or
  in the top's scan connections, was not found, and this stands as a
  listed miss. The first attempt stopped because all three netlists are
  named ``final.v`` and the script's copies overwrote each other; the
  copies are now numbered.
- Flat timing (``scripts/flat_timing.sh``, 123,284 cells, each level's
  extracted parasitics): 1 of 9 cases passed.

.. code-block:: text

   mode       corner setup WNS   setup TNS   fail  hold WNS    hold TNS   fail   x setup    x hold
   func       slow      -900.8   -507713.5   2414     -82.7     -2707.4     89    -900.8     -82.7
   func       fast           -           -      -     -70.3    -13915.5    824         -     -70.3
   scan_shift slow      4900.4         0.0      0    -551.6    -23481.7     48    8190.2      -0.6
   scan_shift fast           -           -      -    -392.3    -19177.3    156         -     -62.4

The worst func path across a partition edge is
``g_control[2].pipe_valid[1]`` into ``u_slice2/op_valid`` (-900.8 ps);
the scan shift hold misses within the top were not read further.

7 Open
------

- The control box in the west strip broke the global route (section 3).
  A scratch placement with the box moved to the strip's foot (y 240 to
  276 um) and without the merge pointer and reset holds placed at
  -406.5 ps (TNS -50,235 ps), and its scratch global route (3 threads,
  five iterations) overflowed by 60,597, so that place is worse still.
  The sequencer's buses run to ``u_xor``, all four slices and the flush
  arbiter, and no place in the west strip serves them all; the next
  build holds only the load request box, and moves the setup work on
  the grant cone to the RTL stages of ``first_pass.rst``.
- The core reset synchronizer leads the setup, output and port skew
  misses at every stage of this build: its fan-out needs the copies per
  region that ``first_pass.rst`` proposes.
- The strip trees keep their hold gain through routing; ``u_slice0``'s
  feed arrives about 80 ps late with routed parasitics and the notch
  strip's root line (615 um) is the longest branch.
- The top's detailed route passes are back to three once its global
  route has no overflow.

Addendum: two more of the project's own checks ran on the routed top. The
SLVT share is 3.8% (limit 35%). The floorplan check first crashed on the
routed database (``dbWire`` has no ``getGeometry`` in this OpenROAD); it
now reads each routed net point by point, and fails on the keep-out:
six signal nets (``_00624_``, ``_01283_``, ``_01297_``, ``_06120_``,
``_18817_``, ``net1312``) have M2 to M4 wire inside the controller's
quarter, from the two-pass route. Partitions, channels (at most 11.99 um),
pin sides, routing layers and scan chains pass.
