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
took most of both back, but the worst path of the tree stage still starts
at the reset synchronizer (section 2). Both holds are taken out again for
the next build.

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
