.. ============================================================================
.. cts.rst
.. Top clock tree on the partitions' final views
.. ============================================================================

Top clock tree: gating checks against an early clock
====================================================

The top was synthesized, floorplanned and placed on the final views of
both partitions (RTL freeze build), and its clock tree was built by the
flow's tree builder, which balances each partition's clock pin by the
insertion delay that its view gives (``max_clock_tree_path`` 273 ps for the
slice and 283 ps for the XOR partition at SS).

Placement
---------

The placed top met setup with ideal clocks (+19.5 ps at SS, hold -7.8 ps
at FF before the tree), with four chains of 1,873 and 1,874 flops.

Tree
----

The tree builder put the five partitions and the 21 clock gates on one
macro tree, each gate counted with the latency of its own gated subtree,
and the 1,291 ungated registers on a register tree, then balanced the two
with 58 delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 26 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1291 sinks.
   [INFO CTS-0101]  Average sink wire length 559.43 um
   [INFO CTS-0036]  inserted 58 delay buffers
     slow  mean register arrival   740.5 ps
     fast  mean register arrival   500.9 ps

The registers arrive 740 ps after the clock pin at SS, because each
partition's pin must lead the top's registers by its own insertion delay
and the macro tree spans 560 um. The clock gates are clocked that much
earlier than the registers behind them, and the gated nets are wide (up to
582 sinks, ``u_ingress.spare_clk``), so each gate's enable has its cycle
less the latency of its subtree.

Setup repair after the tree
---------------------------

After the tree, 612 endpoints missed setup at SS. The worst were all gating
checks:

.. code-block:: text

      0* | ... | -290.985 |   -95749.3 | ... | 612 | u_load_port.g_entry\[0\].u_entry_gate.u_icg/ENA
     20* | ... | -221.086 |   -74112.4 | ... | 612 | u_ingress.u_head_gate.u_icg/ENA
    100* | ... | -207.500 |   -64655.2 | ... | 612 | u_flush_arbiter.u_capture_gate.u_icg/ENA
    600* | ... | -207.500 |   -48967.8 | ... | 612 | u_flush_arbiter.u_capture_gate.u_icg/ENA

The repair ran 620 iterations in 50 minutes and did not move the worst
slack past -207.5 ps, whose gate takes its enable straight from the
slices' read valid outputs. That run was stopped.

Fixes
-----

The flush arbiter's capture register now loads every cycle (the FIFO takes
it only with ``capture_valid``), so that gate is gone, as in the XOR
partition's input register. The reason for this RTL change after freeze is
the report above. The gates of the load port entries and the ingress head
and spare registers take enables from internal logic and miss by 220 to
290 ps for the same reason. Mending them needs either their enables a
cycle earlier or one gate beside each cluster of its registers, so that a
gate's subtree, and with it its early clock, stays short. Neither is done
yet.

Because no resizing mends a gating check, the top's own tree hook
(``flow/scripts/top_post_cts.tcl``) repairs slew and hold only, and its
global route runs without a repair round.

The top was then built again from synthesis with that change and with its
own tree hook. After the tree that run found 8,060 endpoints short of hold
at FF, the worst -199 ps on the scan input of a flush capture register,
which now sits on the ungated register tree. The hold repair stopped at the
resizer's buffer limit after 9,102 hold buffers, with -150.6 ps left, and
the stage failed:

.. code-block:: text

   [INFO RSZ-0046] Found 8060 endpoints with hold violations.
       final |       0 |    9102 |            0 |    +1.1% | -150.553 | -23039.922 | u_flush_arbiter.capture_data[234]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Hold misses of 150 to 200 ps between neighbours on one chain show that the
gated and ungated branches of the top's tree are apart by about that much,
which is the same early clock at the gates seen from the hold side. The
next step is the top's clock structure itself: the gates placed with their
registers and their subtrees balanced against the register tree, or the
gates' early clock allowed for, rather than more repair.

Not reached in either run: global and detailed routing, GDS, the sign-off
run, flat timing and the gate-level BIST count on the top's netlist.

Third structure: gate copies, one tree and partition feeds
==================================================================

Trials on the placed database
-----------------------------

The tree builder puts every sink that is not a register clock pin, gates
and partitions alike, on a macro tree, counts each with the latency below
it, and balances the register tree against that tree with delay buffers.
Four trials on the placed top (``3_place.odb``, same build) separated the
causes. Arrivals are at SS, before any repair.

============================================ ================ ================= ===================
Trial                                        Mean register    Gate clock, ahead Worst gating check
                                             arrival          of its registers
============================================ ================ ================= ===================
partitions off the tree, gates as built      768 ps           227 ps            -344 ps
gate copies (20 registers), partitions on    965 ps           72 ps             not repaired
the tree with their insertion delay
gate copies, partitions off, one tree        574 ps           0 to 35 ps        not repaired
without insertion delay
as above, partitions fed from the clk pin    721 ps           0 to 35 ps        not repaired
and padded to the mean
============================================ ================ ================= ===================

With the partitions on the tree, the registers wait for the partitions'
insertion delay plus the macro tree's own depth (965 ps). Taken off the
tree and fed by lines of their own, the partitions land within 15 ps of
their targets, and the registers' root needs only two delay cells:

.. code-block:: text

   [INFO FLW-0966] Partition u_xor fed through 11 repeaters over 595 um.
   [INFO FLW-0967] Registers' root delayed by 2 cells.
   [INFO FLW-0968] Partition u_slice0 clock 429.7 ps, target 436.2 ps, 6 delay cells.
   [INFO FLW-0968] Partition u_xor clock 413.8 ps, target 425.4 ps, 0 delay cells.

The first flow run of this structure copied each gate into groups of 20
registers by count alone. The setup repair took the gating checks from
-273 ps to off the worst list, but hold repair found 7,381 failing
endpoints at FF, the worst -217 ps. The path report showed the cause: a
copy of ``u_delta3_stage_b``'s gate drove 20 registers spread over about
100 um, with 55 ps of wire behind it. The clusters are therefore also held
within 12 um of their center, which gives 618 gates in place of 296.

The same run also showed a clock-crossing miss of -222 ps on
``u_csr.u_apb.request_write``'s scan input, which ``scan_in[0]`` reaches
directly: the pin's delay was referenced to clk's mean arrival (803 ps) and
charged against the one-period crossing bound. That pin is now timed on
pclk.

A full setup repair after the tree then ran over 40 minutes on 1,248
endpoints without moving the worst (``u_load_port.ld_req_addr``, -143 ps,
a port path whose register sits on an early leaf in the notch strip), so
the repair takes the worst tenth of the failing endpoints.

Flow run with clusters of 12 um
-------------------------------

The tree stage was run again with the clusters held within 12 um, the
setup repair capped at 300 moves on the worst tenth of its endpoints, and
12 threads. The clock structure came out as planned:

.. code-block:: text

   [INFO FLW-0960] 20 clock gates: 598 copies added, 618 gated nets.
   [INFO FLW-0967] Registers' root delayed by 3 cells.
   [INFO FLW-0968] Partition u_slice0 clock 453.2 ps, target 452.9 ps, 7 delay cells.
   [INFO FLW-0968] Partition u_slice2 clock 442.6 ps, target 452.9 ps, 12 delay cells.
   [INFO FLW-0968] Partition u_slice3 clock 460.9 ps, target 452.9 ps, 13 delay cells.
   [INFO FLW-0968] Partition u_xor clock 438.6 ps, target 442.2 ps, 1 delay cells.

The table gives the repairs of the stage hook.

=========================== =========================== ===========================
Repair                      Before                      After
=========================== =========================== ===========================
setup, SS                   -275.4 ps, 1,248 endpoints  -149.0 ps, 940 endpoints
hold, FF (scan_en free)     -209.8 ps, 7,240 endpoints  -64.9 ps, 186 hold buffers
=========================== =========================== ===========================

The worst setup endpoint before the repair was a gate copy's enable
(``u_ingress.u_head_gate.u_icg_copy12``), and after it
``u_load_port.ld_req_addr[38]``.

The gating checks left the worst list during the setup repair. The worst
setup paths left are port paths into the load request register, which
sits on an early leaf in the notch strip (about 80 ps before the mean), and
whose logic from ``ld_req_ready`` already takes about 490 ps of the 497 ps
that the port budget leaves. The worst hold paths at the start were the
ingress input registers, which the input budget's zero minimum delay meets
on a gated clock.

The stage then failed in the hook's last legalization:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 186 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 61 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 61 cells are 33 hold buffers, three input buffers and ingress
registers (``u_ingress.head_*``, ``u_ingress.spare_*``), all in the west
strip beside ``u_xor``. That strip held 53% of its row area in cells after
placement, before the gate copies and the hold buffers of the ingress
ports were added there. The strip's width (15 um) and the hold of the
ingress ports decide the next run. Not reached: global and detailed
routing, GDS, the top's sign-off run and flat timing.

Legalization along the west strip
---------------------------------

The hook's last legalization now lets cells move up to 400 rows
(108 um) along the strip instead of 100, and the stage's legalization
passed with the same repair figures as above (setup -149.0 ps, hold
-64.9 ps, 186 hold buffers). The stage's own check then failed on 534 of
the 618 clock gates:

.. code-block:: text

   CHECK FAIL: Clock gate u_delta1_stage.u_clock_gate.u_icg_copy3 has its test enable off scan_en

The check follows each gate's test enable back through at most eight
buffers to ``scan_en``. Traced by hand, the enable of that gate passes more
than fifteen ``BUFx16f`` cells in a single chain (``wire*`` and
``load_slew*`` buffers), which the slew repair strung along the scan enable
net across the die. The gates are on ``scan_en``, but the buffer chain is
longer than a tree should be, so both the check's depth and the scan enable
tree are open. The stage therefore still stops, after legalization.

A global route of that stage's database (``4_cts.odb``, run on a scratch
copy outside the build) stopped in pin access before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/bist_done (ece_slice).
   [ERROR DRT-0073] No access point for u_slice2/bist_done (ece_slice).
   [ERROR DRT-0073] No access point for u_slice1/bist_done (ece_slice).
   [ERROR DRT-0073] No access point for u_xor/bist_fail (ece_xor).

The four pins are 24 nm wide M5 pins on the partitions' south edges. No
cell or supply shape lies within 1 um of them. Every M5 pin of the
partitions is off the top's M5 track grid (origin 12 nm, pitch 48 nm): the
pin centers of ``u_slice0``, ``u_slice1`` and ``u_xor`` fall 36 nm past a
track and those of ``u_slice2`` 42 nm past one, because the partitions'
origins (for example 113.940 um) are not placed on that grid. The router
found off-track access for all the other pins but these four. The fix
belongs to the partition placement (``flow/ece_top/macros.tcl``): each
origin on a multiple that puts the partitions' M3 and M5 pins on the top's
tracks (36 nm and 48 nm pitches) and their M4 pins on the horizontal ones.

Track grid, port registers and delay cells
------------------------------------------

Three changes went into the next build. The partition origins were put on
a 0.432 x 2.16 um grid, so that every partition pin lies on a top track
(specification, section 11.3). The scan enable got a clustered two-level
tree ahead of the slew repair (``flow/ece_top/scan_enable.tcl``), and the
stage check now follows up to 16 buffers. Last, the tree hook moves each
port register's clock toward the mean, inputs 20 ps ahead of it and
outputs 20 ps after it, by delay cells or by a nearer, earlier tap within
40 um, and the hold repair may use the HB delay cells, which give 34 ps a
cell at FF against 13 ps for ``BUFx2``. The hook printed:

.. code-block:: text

   [INFO FLW-0967] Registers' root delayed by 2 cells.
   [INFO FLW-0968] Partition u_slice0 clock 454.3 ps, target 445.1 ps, 7 delay cells.
   [INFO FLW-0968] Partition u_slice1 clock 432.8 ps, target 445.1 ps, 8 delay cells.
   [INFO FLW-0968] Partition u_slice2 clock 443.9 ps, target 445.1 ps, 12 delay cells.
   [INFO FLW-0968] Partition u_slice3 clock 438.3 ps, target 445.1 ps, 12 delay cells.
   [INFO FLW-0968] Partition u_xor clock 439.6 ps, target 434.4 ps, 1 delay cells.
   [INFO FLW-0970] Port registers at slow: 1946, from -41.9 to 128.6 ps about the mean 728.9 ps.
   [INFO FLW-0970] Port registers at fast: 1946, from -30.6 to 96.2 ps about the mean 481.3 ps.
   [INFO FLW-0917] Scan enable tree: 258 leaf and 22 branch buffers.

The table compares the stage with the one before.

============================== ======================== ========================
Figure                         Before                   After
============================== ======================== ========================
port registers, SS             -67 to +101 ps           -41.9 to +128.6 ps
setup after repair, SS         -149.0 ps, 940 endpoints -87.3 ps, 650 endpoints
hold after repair, FF          -64.9 ps                 -60.7 ps (TNS -10.6 ns)
hold buffers                   17,092 ``BUFx2``         8,755 ``HB4xp67``, 2 ``BUFx2``
cells of the top               62,538                   55,400
last legalization              214,470 um moved, +17%   32,579 um moved, +3%
                               HPWL                     HPWL
scan enable depth              up to 44 buffers         up to 10 (placed trial)
============================== ======================== ========================

The early port registers now meet the window, and the load request
register no longer sits 63 ps early. The late ones do not: ingress
registers at the north end of the west strip stay up to 128.6 ps after
the mean at SS, because the taps near them are late too. A search radius
of 100 um, tried on the previous tree database, joined them to far taps
whose long wires made them later still (up to 184 ps). The worst hold
endpoints are the same registers' inputs (``u_ingress.spare_old[46]``),
and the hold repair stops where more delay would break their setup. A
line of its own from the clock pin to the west strip, balanced like the
partition feeds, is the next fix. The setup endpoints left are the
sequencer's beat counters and the flush capture registers.

Trial global route: channels
----------------------------

A global route of that stage's database, run on a scratch copy with the
grid stage's settings, passed pin access with every partition pin reached
(``#macroNoAp = 0``), so the track grid cured DRT-0073. It did not converge:
the router was still at its extra iterations after 12 of 30, at about two
minutes each, and was stopped. The picture shows the report of its tenth
iteration (10,000 cells of each direction, the report's cap), red for
horizontal and blue for vertical overflow, over the partitions.

.. image:: grt_trial_congestion.png
   :width: 60%

Nearly all overflow lies over partitions, where the top has M7 alone and
no horizontal layer. Traced nets explain the red areas: two-pin nets from
placement buffers in the channel between ``u_xor`` and ``u_slice0``
(x = 105 to 120 um) to ingress cells in the west strip (x = 3 to 23 um), for
example ``net17277`` from ``place17278`` at (111, 257) to ``_30985_`` at
(10, 258). The sequencer and its repair buffers had been placed in that
channel, so their nets to the west strip crossed ``u_xor``. The blue areas
gather round the channel between ``u_slice1`` and ``u_slice2``, where
placement buffers (``place18099`` at (155, 177), ``wire21249`` at (150, 102))
drive nets that leave the channel.

The channels between partitions that stand side by side now lose their
rows in the floorplan (``flow/ece_top/macros.tcl``), so that they carry
wires only, and the top's logic goes to the strips and to the open area
north of ``u_xor``:

.. code-block:: text

   Channel u_slice1-u_slice2: rows cut over 11.934 x 184.140 um
   Channel u_slice2-u_slice3: rows cut over 11.934 x 184.140 um
   Channel u_xor-u_slice0: rows cut over 11.988 x 122.310 um

The placement with the channel rows cut fell from +19.9 to -224.9 ps
(TNS -3,986 ps), because the placer moved the load port's queue into the
open area north of ``u_slice0``, 190 um from its pins, and the queue's
paths crossed the die twice (``_34177_`` at (110, 394), ``_37507_`` at
(246, 429)). A global route of that placement (scratch copy, stopped after 9
of 30 extra iterations) still overflowed, over ``u_slice2`` in particular,
where the flush data rises from the arbiter in the south strip to the port
registers under the notch (``wire22234`` at (217, 39) to ``_29800_`` at
(217, 228)). The area north of the northwest row now loses its rows too:

.. code-block:: text

   North of the northwest row: rows cut from 15.120 um east and 359.910 um north

The table gives the placed top's figures with each cut, from the stage's
timing report (ideal clock, placement parasitics).

=============================== ============ ============ ===========
Figure                          No cut       Channels     Channels and
                                                          north area
=============================== ============ ============ ===========
setup WNS, SS                   +19.9 ps     -224.9 ps    -161.5 ps
setup TNS, SS                   0            -3,986 ps    -384 ps
hold WNS, FF                    -5.0 ps      -4.6 ps      -6.3 ps
cell area                       5,158 um2    5,653 um2    5,523 um2
=============================== ============ ============ ===========

The worst path of the last placement runs from ``cpl_ready`` through the
completion queue's pop logic to ``u_completion.valid_q``, with 112
endpoints failing. Its global route was started as a scratch run when this
record was written, and the clock tree stage has not been run on it. Not
reached: the tree on these placements, routing, GDS, the top's sign-off
run and flat timing.

Global routing over the partitions
----------------------------------

A global route of the last placement (scratch copy, stopped after 14 of
30 extra iterations) overflowed over the partitions as before. To find out
why the router avoided M7 there, one net was routed in a test block of
200 x 300 um from a buffer at (100, 10) to one at (100, 260), across one
``ece_slice`` at (30.24, 40). The guides by layer were:

=============================================== =========================
Partition abstract                              Guides
=============================================== =========================
as written (obstructions M1 to M6)              M1 to M3 only, round the
                                                partition's east edge
M6 obstruction removed                          up to M7, straight over
M6 obstruction removed, M6 blocked by the top   up to M7, straight over
M6 obstruction over the lower half only         M1 to M3 only, round it
=============================================== =========================

The global router thus treats a block's obstruction on M6 as blocking M7
over the same area, and the top could route nothing over a partition.
Deleting the obstruction from the master in the database did not change
that. Each partition's views stage now also writes a route copy of its
abstract without the M6 obstruction (``ece_slice_route.lef``), which the
top's flow reads, and the top's floorplan blocks M6 over each partition
with an obstruction of its own. The abstract with every layer stays the
hand-off view and sign-off's.

With the route copies, a global route of the placement (scratch copy,
stopped after 21 of 30 extra iterations) used M7 over the partitions: the
vertical overflow fell from over 10,000 cells to 329 by the twentieth
iteration. The horizontal overflow stayed (the report's cap of 10,000
cells, 14,304 overflow in all). The picture is of that report.

.. image:: grt_m7_congestion.png
   :width: 60%

The traced nets run along the channel under the northwest row: the delta
bus from ``u_xor`` to ``u_slice0`` (``delta_bus[913]`` from (42, 238) to
(195, 238)) and buffer nets between cells placed in that channel and the
west strip (``net17500`` from (34, 231) to (166, 228)). The channel is
11.88 um high and its cells took its lower layers.

A placement with that channel's rows cut west of the notch corner, so that
the bus stages would move to the south strip as the plan has them, failed
in legalization:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 22 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 22 cells are repair buffers that placement's timing repair set on long
nets over ``u_slice2`` (``place22719`` at (227.2, 217.9)), more than the
legalizer's 100 rows from any row once the channel had none. That change
was taken back, so the committed flow places as before. The next run needs
those buffers moved to rows before legalization (or a wider displacement),
and the top's global routing may keep more of its M4 to M7 tracks than the
platform's 75%, since those layers carry through routes over areas with
few pins. Neither was run to global route in this record.
