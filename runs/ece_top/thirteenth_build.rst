.. ============================================================================
.. thirteenth_build.rst
.. Top's thirteenth build: leaf groups balanced, tree and global route
.. ============================================================================

Top: thirteenth build, leaf groups and global route
===================================================

This record follows the twelfth build record. The thirteenth build starts
from the eleventh build's placed database (current RTL, committed flow up to
placement) and runs the tree and global route stages with two changes to
the tree stage, at commit cd61da2. The partitions are the committed builds,
read through their final views. The top runs on 12 threads. The build's
detailed route and sign-off run are recorded in ``thirteenth_routed.rst``.

1 Where the twelfth build's hold misses came from
-------------------------------------------------

The twelfth build's tree database, kept ahead of any repair, was read at FF
in a scratch session with placement parasitics, the constraints read once
the parasitics were estimated (the port budgets' reference register is
chosen then). 9,217 endpoints had less than the flow's 15 ps of hold
margin, and 3,438 missed hold outright:

=============================== ========= ========== ==========
Endpoints, hold slack at FF     below 0   0 to 10    10 to 15
=============================== ========= ========== ==========
data pins (D)                   2,482     796        721
scan inputs (SI)                948       1,578      2,681
clock gate enables (ENA)        8         1          2
=============================== ========= ========== ==========

1,529 of the data pins that missed capture an input port: all 256 bits of
each of ``ld_data``, ``ing_old`` and ``ing_new`` into both of their
registers, and ``ing_desc``. An input's budget counts from a reference
register at the mean, whose clock comes early by the 5% derate, while the
capturing register's clock comes late by as much, so at FF a register that
captures an input needs its clock about 50 ps ahead of the mean to meet
hold with no delay on the input.

A shift path from one register to its neighbour has 13 to 15 ps of hold
slack at FF with no skew between them (clock-to-output about 32 ps, less a
hold time of about 7 ps and 10 ps of uncertainty), so the margin of 15 ps
gave nearly every shift path a buffer. The paths that missed outright came
between registers on different leaves of one strip. One of them, from one
FIFO entry of the flush arbiter to the next, shared the south strip's tree
down to ``clkbuf_3_6_0`` and then ran 40 ps apart at FF, its capturing gate
copy driving 19 registers against 13 on the launching one:

.. code-block:: text

    410.4 ^ clkbuf_leaf_181_clkstrip_south_net/Y (BUFx24_ASAP7_75t_L)
    430.8 ^ u_flush_arbiter.g_entry[9].u_entry_gate.u_icg_copy21/GCLK (ICGx4_ASAP7_75t_L)
    463.7 v u_flush_arbiter.g_entry[11].data[231]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    480.5 ^ clkbuf_leaf_202_clkstrip_south_net/Y (BUFx24_ASAP7_75t_L)
    523.8 ^ u_flush_arbiter.g_entry[11].u_entry_gate.u_icg_copy19/GCLK (ICGx4_ASAP7_75t_L)
    -53.7   clock reconvergence pessimism
    -24.2   slack (VIOLATED)

Read by the cell that clocks them, a gate copy or a tree buffer's own
registers, the strips' registers came at SS between 725 and 774 ps (tenth
to ninetieth percentile) in the south strip and between 725 and 791 ps in
the west strip, with single groups up to 851 ps.

2 Changes to the tree stage
---------------------------

- ``top_leaf_balance`` (``flow/ece_top/clock.tcl``) brings each such group
  within 8 ps of its strip's median at SS before the strips are balanced.
  An early group gets BUFx4f delay cells ahead of it (about 11 ps each at
  SS). A late one moves to a tree net within 40 um whose arrival is right,
  or through delay cells to an earlier one. Four rounds measure again.
  The port register step takes the same fallback for a late port register
  with no tree buffer near it that is early enough.
- The hold repair after the tree keeps a margin of 10 ps in place of 15 ps.

The leaf step alone, tried on the twelfth build's tree database in a
scratch session (four rounds, after that database's own strip, partition
and port steps), took the registers' spread at FF as below and the hold
endpoints at FF from 9,217 to 7,729 under 15 ps and from 3,438 to 3,143
under 0 ps. The trial did not balance the partition feeds or the port
registers again.

=========== =========================== ===========================
Strip       Before, FF (min to max)     After, FF (min to max)
=========== =========================== ===========================
south       439 to 532 ps               464 to 511 ps
north       458 to 543 ps               469 to 524 ps
west        434 to 536 ps               458 to 498 ps
notch       432 to 525 ps               457 to 522 ps
=========== =========================== ===========================

3 Tree
------

In the stage itself the leaf step ran before the strips' roots were
balanced, so its medians differ by strip:

.. code-block:: text

   [INFO FLW-0976] Leaf groups, round 0: 1167 groups, 317 delayed, 283 moved to earlier taps, 1023 delay cells, 2 idle buffers removed.
   [INFO FLW-0976] Leaf groups, round 1: 1167 groups, 139 delayed, 58 moved to earlier taps, 361 delay cells, 0 idle buffers removed.
   [INFO FLW-0976] Leaf groups, round 2: 1167 groups, 93 delayed, 16 moved to earlier taps, 124 delay cells, 0 idle buffers removed.
   [INFO FLW-0976] Leaf groups, round 3: 1167 groups, 94 delayed, 0 moved to earlier taps, 94 delay cells, 0 idle buffers removed.
   [INFO FLW-0993] Strip south, round 2: mean 713.3 ps, latest 726.1 ps, 0 delay cells.
   [INFO FLW-0968] Partition u_slice1 clock 474.0 ps, target 486.3 ps, 9 delay cells.
   [INFO FLW-0970] Port registers at slow: 2654, from -33.6 to 36.0 ps about the mean 758.2 ps.
   [INFO FLW-0970] Port registers at fast: 2654, from -50.1 to 30.1 ps about the mean 474.7 ps.

The step added 1,602 delay cells in four rounds; its last round still
delayed 94 groups by one cell each. The strips' roots were then padded in
steps of 25 ps, which left the south strip 12.8 ps early at SS, and the
slices' pins were left up to 12.3 ps early. The port registers end within
the port skew limit at SS (twelfth build: -48.1 to 81.6 ps), but not at FF.

Before repair, the kept tree database, read as in section 1, gave -368.3 ps
setup and -74.2 ns at SS, and at FF 3,304 endpoints missed hold and 5,595
had less than 10 ps (twelfth build: 3,438 and 5,813). 1,514 of the misses
were input port registers again, and 548 were the slices' outputs into the
flush arbiter's read registers. The repairs then gave:

=========================== ============== ==============
Figure                      Twelfth        Thirteenth
=========================== ============== ==============
setup WNS at SS             -249.5 ps      -276.3 ps
setup TNS at SS             -83,800 ps     -101,698 ps
hold WNS at FF              -24.9 ps       -26.2 ps
hold WNS at SS              -18.7 ps       +13.8 ps
hold buffers                9,160          5,813
clock buffers               not read       667
cells                       55,847         53,619
cell area                   10,118.3 um2   9,905.5 um2
SLVT cells                  1,701 (3.0%)   1,728 (3.2%)
utilization                 50.2%          50.1%
mean register arrival, SS   753.0 ps       759.1 ps
=========================== ============== ==============

The stage's checks passed (``CHECKS PASSED after cts``, four chains of
3,194). The hold repair ended at -25.0 ps at FF against its 10 ps margin
(RSZ-0064), its worst endpoint stuck at ``u_ingress.merge_beat[232]`` for
most of the run. The worst setup path is the load port's again, from
``u_load_port.outstanding_count[3]``, clocked 866 ps after the edge on a
late group of the north strip that the leaf step found no earlier net for,
over three wires of about 128 ps each to ``u_load_port.issue_tag_q[1]``,
clocked at 726 ps.

Where the hold buffers went, by the driver of each chain's first buffer:

=============================================== ==============
Source                                          Hold buffers
=============================================== ==============
flush arbiter registers                         1,286
ingress registers                               924
input buffers of ``ing_*`` and ``ld_*`` ports   853
load port registers                             419
``ld_data``, ``ing_old``, ``ing_new`` ports     783
slices' outputs                                 671
sequencer                                       251
other                                           626
=============================================== ==============

By area (squares of 50 um): 1,936 in the west strip between y 250 and
400 um, 1,582 in the south strip between x 200 and 400 um and 902 at the
load pins (x 200 to 250 um, y 400 to 500 um). Read on the repaired
database, the load port's ``port_data`` registers, which capture
``ld_data``, were clocked 11.0 ps before the mean at SS but 4.6 ps after
it at FF: the north strip's long line from the clock pin keeps its share of
wire at FF, where cells are faster, so a register placed by its SS arrival
comes late at FF, against the 50 ps ahead that its hold wants there.

4 Global route
--------------

The stage's global route (the flow's adjustments, five congestion
iterations):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1912782        418645           21.89%            11 /  1 / 9686
   M3             2451143        493672           20.14%             1 /  6 / 2605
   M4             2088136        458019           21.93%             9 /  1 / 9403
   M5             2010297        285284           14.19%             1 /  8 / 3181
   M6             1390867        264815           19.04%            13 /  1 / 20634
   M7             3574830        490186           13.71%             2 /  7 / 3298
   Total         13428055       2410621           17.95%            37 / 24 / 48807

   setup WNS slow   -392.0 ps
   setup TNS slow   -180489.4 ps
   hold WNS slow    -30.6 ps
   hold WNS fast    -80.1 ps

The overflow falls from 66,967 to 48,807, in the same two places: 13,568
gcells overflow, 9,651 of them at the load pins and west of them (x 200 to
300 um, y 350 to 500 um) and 3,798 in the south strip under ``u_slice2`` and
``u_slice3`` (x 250 to 400 um, y 0 to 100 um). Red marks horizontal and blue
vertical overflow:

.. image:: grt_thirteenth_congestion.png
   :width: 50%

To see which part of the tree stage makes it, the same global route was run
on 6 threads in scratch sessions on two more databases of this build:

=========================================== ========== ========= =========
Database                                    M2         M6        Total
=========================================== ========== ========= =========
placed (eleventh build's trial route)       8          4,795     6,690
tree, before setup and hold repair          4,352      10,011    19,218
tree stage, its 5,813 hold buffers removed  5,795      13,869    27,730
tree stage as built                         9,686      20,634    48,807
=========================================== ========== ========= =========

The hold buffers make 21,077 of the overflow, the setup repair 8,512 and
the tree with its delay cells and feeds 12,528. The hold buffers therefore
stay the first thing to take away. The 1,698 of the input ports,
counting the chains behind their input buffers, cannot all go while the
port skew limit holds their registers within 45.45 ps of the mean, but
they sit at the load pins and along the west strip, where the overflow is.
Those of the slices' outputs would go with the slices' pins brought to
their target.

5 Trial: input registers placed at FF, finer steps (fourteenth build)
---------------------------------------------------------------------

Three more changes were run as the fourteenth build's tree and global
route stages, at commit 9062d36, on the same placed database: the input
port registers moved to 12 ps ahead of the mean at FF (window 8 ps) in
place of 20 ps ahead at SS, over eight rounds in place of five; and the
strip roots and partition feeds given a last step of BUFx4f cells after
the 25 ps cells. The strips then met within 8.9 ps at SS (thirteenth:
12.8 ps), but one BUFx4f on a partition feed gave about 17 ps, so the
slices' pins ended up to 10.7 ps late instead of early, and the port step
had not settled after eight rounds (28 sinks still moved in the last):

.. code-block:: text

   [INFO FLW-0970] Port registers at slow: 2654, from -46.5 to 54.9 ps about the mean 770.1 ps.
   [INFO FLW-0970] Port registers at fast: 2654, from -20.0 to 30.1 ps about the mean 481.2 ps.

================================== ============== ==============
Figure                             Thirteenth     Fourteenth
================================== ============== ==============
hold endpoints before repair       5,677          5,498
hold buffers                       5,813          5,789
setup WNS at SS, tree              -276.3 ps      -304.5 ps
setup TNS at SS, tree              -101,698 ps    -140,816 ps
hold WNS at FF, tree               -26.2 ps       +4.0 ps
overflow, global route             48,807         49,260
setup WNS at SS, global route      -392.0 ps      -426.3 ps
hold WNS at FF, global route       -80.1 ps       -79.3 ps
================================== ============== ==============

The input registers placed at FF still took their hold buffers, since 12 ps
ahead is far from the 50 ps that section 1 gives, and the port registers
left the skew limit of 45.45 ps at SS on both sides. Setup is worse and the
overflow the same, so the three changes were taken back in the commit that
adds this section, and the committed flow is that of the thirteenth build.

6 Not run
---------

With 48,807 overflow at global route, the detailed route was not started
within this record, by the project's rule. It was made later with the
overflow left in, once the fourteenth build had left the overflow as high
(``thirteenth_routed.rst``).
