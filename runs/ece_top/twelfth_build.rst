.. ============================================================================
.. twelfth_build.rst
.. Top's twelfth build: the tree's root clone and global route
.. ============================================================================

Top: twelfth build, tree and global route
=========================================

This record follows ``eleventh_build.rst``. The twelfth build starts from
the eleventh build's placed database (current RTL, committed flow up to
placement) and runs the tree and global route stages, with the tree
stage mended as below. The detailed route was stopped (section 4). The partitions are the
committed builds, read through their final views. The top runs on 12
threads.

1 A clone of the north strip's root
-----------------------------------

The eleventh build's tree stage reached its setup repair with 810
endpoints failing, by up to -396.6 ps at SS, against -234.6 ps after the
eighth build's tree. The repair gained 6 ps in 90 moves and was stopped.
The stage now keeps its database ahead of the setup repair
(``4_1_tree.odb``), and the worst path read from it is:

.. code-block:: text

   Startpoint: _57829_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sequencer.merge_pop$_SDFF_PN0_
     755.6 ^ clkbuf_3_7_0_clkstrip_west_net/Y (BUFx24_ASAP7_75t_L)
     873.7 ^ _57829_/CLK (SDFHx4_ASAP7_75t_SL)
              ...
     982.3 ^ clk (in)
    1007.6 ^ wire32979/Y (BUFx12f_ASAP7_75t_SL)
              ... (eight more repeaters)
    1385.4 ^ clone_1_clkstrip_north/Y (BUFx24_ASAP7_75t_L)
    1388.4 ^ u_sequencer.merge_pop$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_R)
    -396.6   slack (VIOLATED)

In all the database misses by -93.5 ns. The capturing register is clocked
479 ps after the clock edge, against a mean of 723 ps for the strips,
through a buffer that the flow never made.
The strip roots' stage puts 487 sinks behind the north root, but the tree
builder reports 398:

.. code-block:: text

   [INFO FLW-0990] Strip north: 487 clock sinks, root at (200.0, 425.0) um.
   [INFO CTS-0010]  Clock net "clkstrip_north_net" has 398 sinks.

The tree builder clones a root whose sinks form a distant cluster. Here it
gave 89 load port and sequencer registers above ``u_xor`` (x 21 to 35 um,
y 362 to 372 um) a copy of the north root, ``clone_1_clkstrip_north``, and
connected it to the root's input, the clock pin, through 12 repeaters of
its own (RSZ-0048). The strip feeds then moved the roots onto their lines,
and the clone stayed on the clock pin with no line, no padding and no tree.
A run of the stage's first commands on the placed database, stopped after
the tree builder, shows the clone only after ``clock_tree_synthesis``, not
after the flow's own steps or the platform's ``repair_clock_inverters``.

The tree hook (``flow/ece_top/clock.tcl``, ``top_strip_clones``) now takes
each clone of a strip root, once the roots have their lines, onto the
strip's own line at the repeater nearest to it, removes every repeater on
the clock pin's net that then drives nothing, and pads the clone with
delay cells to the rest of its strip (``top_clone_balance``). The stage
stops (FLW-973) when the clock pin drives anything but the strip and
partition lines. That check, run on the placed database, fails as it
should:

.. code-block:: text

   [ERROR FLW-0973] The clock pin drives update_tail\[3\]$_SDFF_PN0_, which is not a strip or partition line.

Earlier versions were tried on the same database with the stage's first
commands. A bare connection to the root's output clocked the clone's
registers 70 ps after the rest of the strip (about 170 um of wire), and a
repeater line from the root's output 68 ps after. A removal that followed
only the clone's own branch left 6 of the 12 repeaters on the clock pin,
which the new check would have stopped on. Tapped on the feed, in the
trial with that removal, the clone is padded by ten delay cells to within
7 ps of its strip:

.. code-block:: text

   [INFO FLW-0975] clone_1_clkstrip_north moved behind clkline_north_10 through 0 repeaters, 5 repeaters removed.
   [INFO FLW-0974] clone_1_clkstrip_north, round 0: mean 463.8 ps, rest of strip 737.0 ps, 10 delay cells.
   [INFO FLW-0974] clone_1_clkstrip_north, round 1: mean 705.8 ps, rest of strip 737.1 ps, 1 delay cells.
   [INFO FLW-0974] clone_1_clkstrip_north, round 2: mean 730.0 ps, rest of strip 737.1 ps, 0 delay cells.

The same path then misses by 85.2 ps, from a west strip register through
two long wires (about 270 ps and 190 ps of repeaters) into the sequencer.

One version of the stage stopped 47 minutes in, at its new clock pin
check, on a Tcl bracketing error, and was run again.

2 Tree
------

The mended stage's tree, from its kept database before any repair, at SS
with placement parasitics:

.. code-block:: text

   [INFO FLW-0975] clone_1_clkstrip_north moved behind clkline_north_10 through 0 repeaters.
   [INFO FLW-0971] 12 idle repeaters removed from the clock pin's net.
   [INFO FLW-0974] clone_1_clkstrip_north, round 0: mean 439.4 ps, rest of strip 712.6 ps, 10 delay cells.
   [INFO FLW-0974] clone_1_clkstrip_north, round 2: mean 705.6 ps, rest of strip 712.7 ps, 0 delay cells.
   [INFO FLW-0968] Partition u_slice0 clock 478.2 ps, target 475.4 ps, 2 delay cells.
   [INFO FLW-0968] Partition u_xor clock 457.0 ps, target 464.6 ps, 1 delay cells.
   [INFO FLW-0970] Port registers at slow: 2654, from -48.1 to 81.6 ps about the mean 752.6 ps.
   [INFO RSZ-0094] Found 888 endpoints with setup violations.

   worst slack max -398.03
   tns max -81054.11

The worst group is now the ingress head gate's enable. Its path runs from
``u_ingress.head_first``, behind a gate copy on a late south leaf (905.6
ps), through seven levels of logic and eight repeaters (about 350 ps) to
the enables of the gate's copies, and ``u_icg_copy32`` sits on the clone's
padded line, where the port register step moved it as an earlier tap, so
its clock comes at 640 ps:

.. code-block:: text

    904.3 ^ u_ingress.u_head_gate.u_icg_copy19/GCLK (ICGx4_ASAP7_75t_L)
    905.6 ^ u_ingress.head_first$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   1435.8 ^ _34061_/Y (AO21x1_ASAP7_75t_R)
   1879.0 v u_ingress.u_head_gate.u_icg_copy32/ENA (ICGx4_ASAP7_75t_L)
   1549.2 ^ u_ingress.u_head_gate.u_icg_copy32/CLK (ICGx4_ASAP7_75t_L)
   -398.0   slack (VIOLATED)

Of the 883 endpoints short at SS in that reading (the repair counts 888), 305 miss by more than 100 ps and 66 by
more than 200 ps. 580 of them start in ``u_ingress``, 153 at two registers
that synthesis left without a name, at the north end of the west strip
(``_57829_``, ``_57830_``, into the sequencer), and 84 in ``u_load_port``.

The stage's setup repair (300 moves, 22 minutes) left:

.. code-block:: text

   final |  0 |  775 |  56 |  0 |  0 | +0.0% | -221.765 | -13031.7 | -31704.3 | 765 | u_load_port.issue_addr_q\[10\]$_SDFFCE_PN0P
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 9233 endpoints with hold violations.

Hold repair then put in 9,160 buffers (27 minutes) and ended at -25.1 ps
at FF against its 15 ps margin (RSZ-0064). The stage's checks passed (``CHECKS PASSED
after cts``, chains 3,194 each), and its report, against the eighth
build's tree stage:

=========================== ============== ==============
Figure                      Eighth         Twelfth
=========================== ============== ==============
setup WNS at SS             -234.6 ps      -249.5 ps
setup TNS at SS             -31,173 ps     -83,800 ps
hold WNS at FF              -20.1 ps       -24.9 ps
hold WNS at SS              not read       -18.7 ps
hold buffers                4,821          9,160
cells                       40,696         55,847
cell area                   7,259.4 um2    10,118.3 um2
SLVT cells                  not read       1,701 (3.0%)
utilization                 not read       50.2%
mean register arrival, SS   not read       753.0 ps
=========================== ============== ==============

The worst path after repair runs from ``u_load_port.queue_count[1]`` to
``u_load_port.issue_addr_q[10]`` through four wires of 115 to 133 ps each
(about 35 fF apiece), with the launching register clocked 786.8 ps and the
capturing one 666.3 ps after the edge, 5% OCV included. The load port's
queue and its issue register stand apart as at placement, and the repair
left the wires as they were. The hold buffers nearly double the eighth
build's. The repair's worst endpoints were ingress registers throughout
(``u_ingress.in_new[253]``, -60.7 ps at the start, then
``u_ingress.ready_q`` behind ``ing_valid``, -25.1 ps at the end).
Section 3 counts where the buffers went.

3 Global route
--------------

The global route of the tree stage's database (the flow's adjustments,
five congestion iterations, 13 minutes) ends far over the placement's
trial route of the eleventh record:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1912801        428501           22.40%            12 /  2 / 12518
   M3             2451143        511414           20.86%             2 /  7 / 5122
   M4             2088136        469598           22.49%            11 /  1 / 12956
   M5             2010297        293736           14.61%             1 /  9 / 4793
   M6             1390867        272306           19.58%            17 /  1 / 26896
   M7             3574830        501058           14.02%             2 /  6 / 4682
   Total         13428074       2476613           18.44%            45 / 26 / 66967

   setup WNS slow   -452.1 ps
   setup TNS slow   -198659.6 ps
   hold WNS fast    -90.3 ps
   hold TNS fast    -35649.7 ps

The congestion report lists 15,045 overflowing gcells, in two places: the
load pins on the notch's vertical edge, the margin west of them and the
top's M7 over the northeast corner of ``u_slice0`` (x 200 to 265 um, y 340
to 476 um), and the south strip under ``u_slice2`` and ``u_slice3`` with
the channel between them (x 270 to 375 um, y 0 to 100 um). Red marks horizontal and
blue vertical overflow:

.. image:: grt_twelfth_congestion.png
   :width: 50%

The same places hold most of the tree stage's hold buffers. Counted in
squares of 50 um on the stage's database:

=============================== ==============
Area                            hold buffers
=============================== ==============
west strip, y 250 to 400 um     2,281
south strip, x 250 to 400 um    2,014
load pins, x 200 to 250 um      1,137
notch strip, x 250 to 350 um    1,086
other                           2,642
total                           9,160
=============================== ==============

By what drives the first buffer of each chain, the flush arbiter's own
registers (its FIFO entries, skid and read registers) account for 3,278
of them, the ingress for 1,326, the input ports and their buffers
(``ld_data``, ``ing_old``, ``ing_new``) for 1,655, the load port for 672,
the sequencer for 379 and the slices' outputs for 537. One such path
before the repair, read on the kept database at FF, is a slice's read
data into a flush arbiter register on a late south leaf:

.. code-block:: text

    270.4 ^ u_slice1/clk (ece_slice)
    495.4 v u_slice1/rd_data[22] (ece_slice)
    520.1 ^ clkbuf_leaf_48_clkstrip_south_net/Y (BUFx24_ASAP7_75t_L)
    521.1 ^ u_flush_arbiter.read_data[278]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -42.0   slack (VIOLATED)

The partition pins are padded to the mean register arrival, and this leaf
comes about 45 ps after the mean at FF.

The worst setup path at global route is an input, ``ld_req_ready``, into
the load port through a hold delay cell that the tree stage put on it:

.. code-block:: text

      869.3 1234.3 ^ input external delay
       75.3 1309.6 ^ ld_req_ready (in)
      126.9 1481.3 ^ hold35310/Y (HB4xp67_ASAP7_75t_R)
      122.4 1923.2 ^ _57063_/Y (XNOR2x2_ASAP7_75t_R)
            2015.1   data arrival time
      706.5 1615.5   clock network delay (propagated)
     -452.1   slack (VIOLATED)

Setup at global route reads 200 ps worse than after the tree, and hold at
FF 65 ps worse, against 13 ps and 26 ps in the eighth build.

4 Detailed route stopped
------------------------

With 66,967 overflow and -452 ps at global route, the detailed route was
stopped a minute after it began, by the project's rule, and the ECO,
final and sign-off stages were not reached. The next build must bring the
hold buffers down before routing: the spread of the south strip's leaves
about the mean, which the flush arbiter's registers and the slices'
outputs meet, and the input ports' hold against the padded strips.

5 XOR partition run 9
---------------------

The XOR partition's whole sign-off run was made again on the current RTL
and its committed build, so that the top's ``levels`` item reads a run of
this RTL. It is open on the same three misses with the figures of run 8:

.. code-block:: text

   fail hold/func/FF: -0.008899 ns (at least 0), in_new[8] to in_new_q[8]$_DFF_P_/D; 34 of 4984 endpoints miss
   fail port_skew/func/SS/clk: 0.046821 ns (at most 0.04545), u_mbist.fail$_SDFFE_PP0P_/CLK at 0.3295, mean 0.2826
   SIGNOFF OPEN ece_xor (not signed off): 25 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

6 Not run
---------

No detailed route, ECO round, final database, GDS, top sign-off run, flat
timing, scan shift or gate-level run was made on the current RTL. The top's
best routed database is still the eighth build's, on the RTL before the
last three changes after freeze.
