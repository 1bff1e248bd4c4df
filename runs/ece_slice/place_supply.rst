Parity slice placement: buffer supplies and setup margin
=========================================================

The first run of ``make ece_slice-place`` placed the slice and met setup at
the slow corner, but the stage's checks failed::

   CHECK FAIL: Supply pin place4468/VDD is not on a POWER net
   CHECK FAIL: Supply pin place4468/VSS is not on a GROUND net
   CHECKS FAILED: 3894 findings after place

Cause
-----

The floorplan stage connects every supply pin once, when the grid is built.
Port buffering, ``repair_design`` and ``repair_timing`` add 1,947 buffers
after that, and nothing connected their VDD and VSS pins.

The same run also showed that repair stops at zero slack: the worst path
(``write_data[158]`` register to the ``rd_data[158]`` port, 244.8 ps of a
245.7 ps budget) kept 0.9 ps. The clock tree will move each register away
from the mean arrival that the port budgets count from, so that slack would
not survive it.

Fix
---

The detailed placement hook ends with ``global_connect``, and its setup
repair runs with a margin of 20 ps (``PLACE_SETUP_MARGIN``).

The following table compares both runs (functional mode, placement
parasitics, ideal clock).

============================  ============  ============
Figure                        First run     Second run
============================  ============  ============
Check findings                3,894         0
Setup WNS, slow corner        +0.9 ps       +20.6 ps
Setup TNS, slow corner        0             0
Hold WNS, fast corner         -2.5 ps       -2.5 ps
Cells (without taps)          10,519        10,519
SLVT cells                    5             17 (0.2%)
Cell area                     1,499.1 um2   1,499.1 um2
Utilization                   52.5%         52.5%
============================  ============  ============

Not checked
-----------

Hold is repaired only after the clock tree, so the fast-corner hold misses
on input ports (``delta[219]`` to ``delta_q[219]``, -2.5 ps with an ideal
clock) stay open here. Routing congestion was not judged at this stage.
