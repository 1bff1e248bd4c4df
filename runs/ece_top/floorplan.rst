.. ============================================================================
.. floorplan.rst
.. First top floorplan and placement on stand-in abstracts
.. ============================================================================

Top floorplan on stand-in abstracts
===================================

The top was synthesized from its RTL and floorplanned with stand-in
abstracts of the partitions at the plan's first shapes (slice 150 x 190 um,
XOR partition 70 x 170 um), since no partition had been placed yet. Every
figure that depends on a partition is therefore an estimate.

.. image:: floorplan.png
   :width: 480

Outline
-------

The outline follows from the abstracts and the strip settings in
``flow/ece_top/config.mk``. The flow printed::

   Outline: bounding box 494.100 x 484.380 um, notch corner at 247.050 242.190 um
   Placed u_slice0  ece_slice at   97.038  242.190 R0
   Placed u_slice1  ece_slice at   15.012   40.230 R0
   Placed u_slice2  ece_slice at  177.012   40.230 R0
   Placed u_slice3  ece_slice at  339.012   40.230 R0
   Placed u_xor     ece_xor   at   15.066  242.190 R0
   [INFO ODB-0303] The initial 1786 rows (12202845 sites) were cut with 5 shapes for a total of 4600 rows (3126237 sites).

The floorplan check gave these figures on the floorplan database.

========================================  ===================
Item                                      Value
========================================  ===================
L outline (three quarters of the box)     179,499 um2
Core inside the L                         177,390 um2
Partitions (4 x 28,500 + 11,900)          125,900 um2
West strip (to u_xor)                     15.07 um
South strip (to the slice row)            40.23 um
Notch strip, channel between the rows     11.96 um
u_xor to u_slice0                         11.97 um
u_slice1 to u_slice2, u_slice2 to 3       12.00 um
North margin above u_slice0               52.19 um
Pins west, notch, south                   613, 615, 135
========================================  ===================

The north margin exists because the controller owns exactly a quarter of
the box: the south arm (strip, slice, notch strip) sets the half height, and
the northwest row is one partition tall.

The grid reached every partition: over ``u_slice1`` the M7 straps land on
its M6 pins with 308 (VDD) and 301 (VSS) V6 arrays, and only M8 and M9
cross the controller's quarter.

Placement
---------

The top's own logic came to 24,449 cells and 7,493 flops at synthesis,
above the 22,000 cells of the top's limit. Scan insertion stitched four
chains of 1873, 1873, 1873 and 1874 flops.

Global placement spread some cells into the controller's quarter, where
there are no rows, and the floorplan check stopped on them::

   FAIL  keep-out  quarter 247.1..494.1 x 242.2..484.4 um: instance place19013; instance input904; ...

Timing repair after detailed placement held at a worst slack of -231.9 ps
on the load port register, with 1,243 failing endpoints, and the run was
stopped::

   1040* | ... | -231.924 | -9885.9 | -23802.2 | 1243 | u_load_port.port_data\[205\]$_DFF_P_/D

The load and flush registers were placed near their logic, far from their
pins on the notch edge, so the 365 ps budget left too little for the wire.
An inclusive region for the 600 port registers in the strip under the
notch edge made global placement diverge (GPL-0304) on the 12 um strip, so
it was taken out again.

=========================================  ==============  ==================
Run                                        Keep-out check  Worst setup slack
=========================================  ==============  ==================
No guide for the port registers            failed          -231.9 ps
Inclusive region for the port registers    not reached     not reached
=========================================  ==============  ==================

Not run or not judged: clock tree, routing, IR drop, and the sign-off
command's early run (the top has no sign-off configuration yet). The next
step places the load and flush registers under their pins before global
placement.
