.. ============================================================================
.. eleventh_build.rst
.. Top's eleventh build: the register file's reset handshake
.. ============================================================================

Top: eleventh build, the register file's reset handshake
========================================================

This record follows ``ninth_build.rst``. The eleventh build lays out the
RTL of the eighth change after freeze (``apb_core_reset.rst``) with the
committed top flow, which now hands the tree builder the net of every
strip root, the margin north of the northwest row included, and whose
stage check follows each chain's ``scan_out`` port buffer back to its
``scan_en`` gate. The partitions are the committed builds, rebuilt from
the checkout on 6 threads each, and read through their final views. The
top runs on 12 threads.

1 Flow fixes
------------

The tree stage gave ``-clk_nets`` the south, west and notch roots' nets
only, while ``flow/ece_top/clock.tcl`` makes a fourth root for the margin
and moves every sink there onto it. With ``-clk_nets`` the builder builds
only the nets named, so the margin's load port registers and gate copies
would have stayed on one root buffer's net. The strip names now stand in
one list (``TOP_CLOCK_STRIPS`` in ``flow/ece_top/top.mk``) that sets both
the roots and the builder's nets, and ``clock.tcl`` stops (FLW-978) when
a sink lies in a strip that the list leaves out.

The top's stage check looked for the AND2 gate on the ``scan_out`` port
net itself, but the flow keeps a buffer between gate and port, so from
placement on it would have reported every top chain as ungated. It now
walks back through up to eight buffers, as the shared stage check does.

2 Placement
-----------

The place stage passed its own checks, including the ``scan_out`` gates
behind their port buffers on all four top chains (3,194 flops each), and
the names of the ``bist`` and ``scan_shift`` constraints. Its repair
buffered 1,976 nets (5,612 buffers, 39 minutes), and the setup repair
after detailed placement took the worst slack from -617.4 ps to
-115.6 ps (15 minutes). The stage's report, with placement parasitics:

.. code-block:: text

   cells            43007
   SLVT cells       920 (2.1%)
   utilization      49.4%
   setup TNS slow   -745.9 ps
   hold WNS slow    10.3 ps
   hold WNS fast    -1.4 ps

   u_load_port.issue_addr_q[10]/D    -115.57 (VIOLATED)
   u_load_port.issue_addr_q[7]/D     -115.45 (VIOLATED)
   u_load_port.issue_tag_q[1]/D      -111.14 (VIOLATED)
   u_load_port.issue_tag_q[0]/D      -103.07 (VIOLATED)
   u_load_port.issue_tag_q[5]/D       -45.23 (VIOLATED)

The table compares the placements of the ninth and eleventh builds at SS.

=========================== ======================== ========================
Figure                      Ninth placement          Eleventh placement
=========================== ======================== ========================
worst setup slack           -554.5 ps                -115.6 ps
total negative slack        -158,453 ps              -745.9 ps
endpoints failing           not read                 29 (after repair)
worst group                 flush FIFO read pointer  load port queue count to
                            to credit return         issue register
=========================== ======================== ========================

The worst path runs from ``u_load_port.queue_count`` to the issue
registers through three wires of about 130 ps each, so the load port's
queue and its issue register stand far apart. The merge queue and the
holds of the ninth record's section 5 took away every group of the ninth
placement's list.

3 Trial global route
--------------------

A global route of the placed database on 4 threads (the flow's layer
adjustments, five congestion iterations), against the same route of the
ninth placement:

=================== ============================ ============================
Layer               Ninth placement              Eleventh placement
=================== ============================ ============================
M2                  0                            8
M4                  2,136                        1,887
M6                  4,962                        4,795
total               7,098                        6,690
=================== ============================ ============================

The route's congestion report lists 45 gcells with 60 overflow in all: 52
at the load pins on the notch's vertical edge above ``u_slice0`` (x 240 um,
y 400 to 500 um), 7 at the west edge of ``u_slice1`` (x 0 to 50 um, y 50
to 100 um) and 1 in the south strip. The report does not place the rest of the
table's overflow, and no count of guides against each gcell's tracks was
made for this build.

.. image:: grt_eleventh_placement_congestion.png
   :width: 50%

The placed database is drawn below.

.. image:: eleventh_place.png
   :width: 50%

4 Tree
------

The tree stage started after placement, with the four strip roots' nets
given to the builder. It had not ended when this record was written, so no
figure of it is given.

5 Partition run
---------------

The slice's whole sign-off run was made again on the current RTL and
testbench, with the bench's new reset cases, and recorded:

.. code-block:: text

   SIGNOFF PASS ece_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the previous run (18,522 bench cycles, miss cost
324 cycles, 28.587 mW). The XOR partition's run was not made again.

6 Not run
---------

The build did not reach global route after the tree or detailed route.
With 6,690 overflow at placement it would not go to detailed route by the
project's rule (ninth record). No sign-off run, flat timing, ECO round,
scan shift or gate-level run was made on it, and the top's best routed
database is still the eighth build's, on the RTL before the last three
changes after freeze.
