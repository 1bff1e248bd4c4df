.. ============================================================================
.. place.rst
.. Top placement on the partitions' timing views
.. ============================================================================

Top placement on the partitions' views
======================================

The top was floorplanned and placed on the abstracts of the placed
partitions, with timing-driven global placement and setup repair at the
slow and fast corners. The port registers are held beside their pins
during global placement, and the four top chains are stitched afterwards
in placement order. Every figure rests on partition views written before
routing, so all of them are estimates.

.. image:: place.png
   :width: 480

Outline
-------

The outline follows from the abstracts (slice 132.624 x 184.14 um, XOR
partition 86.94 x 123.93 um, each its core plus 0.27 um a side). The flow
printed::

   Outline: bounding box 493.128 x 472.500 um, notch corner at 246.564 236.250 um
   Placed u_slice0  ece_slice at  113.940  236.250 R0
   Placed u_slice1  ece_slice at   15.012   40.230 R0
   Placed u_slice2  ece_slice at  159.624   40.230 R0
   Placed u_slice3  ece_slice at  304.236   40.230 R0
   Placed u_xor     ece_xor   at   15.012  236.250 R0

The L holds 174,752 um2, of which the partitions take 108,460 um2. The
northwest row (west strip, u_xor, channel, u_slice0) sets the half width,
so 56 um of the south arm east of u_slice3 are free for top logic.

Partition views
---------------

The views that the partitions' placement wrote model the clock as one
unbuffered net, so their Liberty carries a clock insertion of 784 to
1,406 ps at the slow corner. Every path into a slice then missed by up to
450 ps, which no placement of the top can mend::

   -784.4   97.6   macro clock tree delay
   ...
   -449.7   slack (VIOLATED)   scan_in[9] -> u_slice0/scan_in[1]

The top was therefore placed on views written from the partitions' clock
tree databases (284 to 397 ps at the slow corner), one session a corner,
with scan_en left free so that the partitions' gated scan outputs keep their
arcs. They were given to the flow by ECE_SLICE_VIEWS and ECE_XOR_VIEWS.
Without the free scan_en, check_setup found 20 unconstrained endpoints
(scan_out[4] to scan_out[23]) and the synthesis stage stopped.

Placement
---------

The first runs failed in global placement. The placer's congestion
estimate sees only M7 over the partitions, and routability mode inflated
the cells until the step length diverged::

   [INFO GPL-1012] Total routability artificial inflation: 10831.36 (+294.74%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The top's cells fill 6% of the core, so routability mode was turned off
(GPL_ROUTABILITY_DRIVEN = 0), and global placement converged in about ten
minutes. A second fault was in the port register script, whose bit pattern
missed the netlist's escaped brackets (``port_data\[5\]``), so every register
of a bus went to its bit 0 pin.

The 1,902 port registers are found by name and set down beside their pins:
load and flush under the notch edge, ingress and completion in the west
strip, APB in the south strip. The power check then found the cells in the
row under the notch edge unconnected, because the keep-out stops the grid
on the edge where that row's upper rail lies. That row is no longer made,
and the M9 straps became the top's supply pins, which check_power_grid
needs as terminals.

Scan
----

The four top chains hold 1873, 1874, 1873 and 1874 flops (0.1%). The APB
clock's flops open chain 0, and a DLLx1 lockup latch on pclk passes the
chain to the core clock. Each chain ends through an AND2 with scan_en, and
no chain ends on a synchronizer's first stage.

Results
-------

The table below compares the last run on the stand-in abstracts with this
placement, both after setup repair on the legalized placement
(``make ece_top-place``, views as above).

=========================  ===================  ==================
Item                       Stand-in abstracts   Partition views
=========================  ===================  ==================
Setup WNS, slow            -231.9 ps            +10.5 ps
Setup TNS, slow            -9885.9 ps           0
Hold WNS, slow / fast      not reached          +3.9 / -46.6 ps
Cells of the top           not reached          30,910
Scan flops                 7,493                7,494
SLVT share                 not reached          1.7%
Keep-out check             failed               passed
=========================  ===================  ==================

The worst setup path starts at ld_req_ready (365 ps budget) on the notch
edge at x = 367 um, runs through the request queue's issue logic, which
the placer put 150 to 180 um west in the channel, and returns to the load
request address register under its pin (4 logic levels and 11 buffers,
478 ps after the input delay, 10.5 ps slack). The hold stage's grant runs
from the descriptor register in the west strip (1, 423 um) through the
directory compare by the sequencer (75, 382 um) to the 512 data selects of
in_old and in_new (33, 233 um). It takes 8 logic levels and 11 buffers,
836 ps, and meets by 22 ps. Load data from the merge buffer to the hold
stage meets by 170 ps, and flush data from the FIFO to its port register
by 90 ps.

The fast-corner hold misses (-46.6 ps) lie at the delta stage behind
u_xor, whose view gives the launch at its clock pin. They wait for the
top's tree, which is balanced against the partitions' insertion.

Repair resized the lockup latch to DLLx3, which has the same function.

The floorplan check (scripts/check_floorplan.py) passed on the placed top
and on both placed partitions, and the sign-off command's early run passed
its constraint, exception and tap checks once the partitions were given as
macros with their views.

Not run or not judged: clock tree, routing, IR drop, and hold repair,
which waits for the clock tree. Hold and setup at the partition boundary
depend on the partitions' final views.
