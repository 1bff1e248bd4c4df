Partitions: ECO round on the routed database
============================================

The ECO stage (``flow/scripts/eco.tcl``) extracts the routed database, reads
one SPEF at both corners and looks for setup, hold, slew and capacitance
misses. Without misses the database passes through unchanged, as on the
first routed slice:

.. code-block:: text

   [INFO FLW-0950] Routed database: setup WNS 5.2 ps, hold WNS 2.3 ps, 0 slew and 0 capacitance misses.

With misses it repairs them and routes the changed nets again. Three ways of
routing again were tried before one worked.

Incremental routing of the changed nets
---------------------------------------

On the routed XOR partition (setup -51.1 ps, hold -44.2 ps, 7 slew misses)
the round resized 365 cells and added 125 hold buffers. The changed nets
were routed with ``global_route -start_incremental`` and
``-end_incremental`` and ``detailed_route``, and the router found nets
broken that the repair had not touched, then stopped:

.. code-block:: text

   Error: net196 2 pin not visited #guides = 14
   Error: checkConnectivity break, net delta3[171]
   make: *** [Makefile:238: ece_xor-eco] Error 139

Destroying the wires of every net on a new, resized or moved cell first
(2,608 nets, then 2,209 once threshold voltage swaps no longer counted)
gave the same breaks, and incremental global routing without
``-allow_congestion`` stopped on ``GRT-0232`` (congestion too high), since
it counts the routed wires of the other nets as well as its own guides.

Full routing again
------------------

Routing the whole block again from fresh guides crashed in the repair
itself when the global router's incremental mode was not open:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

The round now opens the incremental mode before the repair, closes it with
``-allow_congestion`` after legalization, destroys every signal wire and
routes the block again (global route, then detailed route), as the
placement and cell changes are small. On the rebuilt slice (setup
-22.8 ps, 12 slew misses after routing) the detailed router reached 0
violations in 35 minutes; that run then stopped on writing its marker file
into a folder that did not exist, which the script now creates.

The following table gives the slice's figures before and after the round,
on extracted parasitics, and the sign-off run on the result.

=======================  ================  ================
Figure                   Routed            After the ECO
=======================  ================  ================
Setup WNS, slow          -22.8 ps          -30.0 ps
Hold WNS                 +3.3 ps           +8.1 ps
Slew misses              12                20
Router's own violations  0                 0
Sign-off routing rules   not run           1,180 markers
Sign-off drc rules       not run           8,027 markers
=======================  ================  ================

The round made the block worse. Its repair timed the changes on placement
estimates, so the full reroute moved setup further off. And the block that
the round routed again fails the sign-off's routing and drc checks, which
the same block routed by the flow's own stage passed in the first sign-off
run:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 744 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 7451 of 'enclosure of V1 by M2 on one side : 5nm'

The detailed router's arguments are the flow stage's, so the difference
lies in the session (the guides and pin access of a database read back
after routing). That is not found yet.

Not checked
-----------

The ECO round has not been run to its end on the XOR partition, whose
misses at the ingress ports are not a repair's to close (see the record of
its global route). Until the round routes cleanly, the slice's best
database is the flow's routed one (``build/ece_slice/route/5_route.odb``).
