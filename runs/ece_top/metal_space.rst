.. ============================================================================
.. metal_space.rst
.. M1 to M3 spacing under 18 nm, whole die
.. ============================================================================

M1 to M3 spacing under 18 nm
============================

The kit allows no two edges of M1, M2 or M3 closer than 18 nm, whatever
their length. The sign-off DRC does not report such a gap where one of the
edges is short, and it reads only a sample of a large die. This record
gives the cause in the sign-off deck, the project's check that measures the
rule on every level's whole GDS, and the figures that were measured.

1 Cause
-------

The sign-off command's drc check runs the flow's KLayout deck for ASAP7.
Its basic spacing rule on each of M1 to M3 keeps only the markers that
touch no edge of 36 nm or less, and the next rule, 25 nm where one edge is
longer than 36 nm, keeps only the markers that touch no such longer edge.
The M2 lines read:

.. code-block:: text

   m2.space(18.nm).polygons.not_interacting(m2.edges.with_length(0..36.nm)).output("M2.S.1", ...)
   m2.space(25.nm).polygons.not_interacting(m2.edges.with_length(36.nm..100.mm)).output("M2.S.2", ...)

A gap under 18 nm between a line end (an 18 nm edge) and the side of a
longer wire therefore falls out of both rules, and the 27 nm and 31 nm
rules drop it too, because a long edge is involved. The corner rule
(M2.S.6) drops every marker that a long edge's projection also finds. On
the top the deck also reads only 490 of the die's 2,448 windows of 10 um,
so most of the die is not read by any rule.

The deck is part of the sign-off command, so the miss stays open as a
fault of the tool (``drc_short_edges`` in ``signoff/pending``), and the
project's own check stands in for the 18 nm minimum.

2 Check
-------

``scripts/check_metal_space.py`` reads a level's final GDS with every cell
that it places, merges each of M1, M2 and M3 and lists every pair of
facing edges closer than 18 nm (Euclidean distance, notches included, any
edge length). It counts the pairs with an edge of 36 nm or less apart from
the rest, writes every place to a file, and fails on any gap, on a missing
layer and on an empty one. ``make signoff`` runs it on the three levels'
final GDS.

CI draws one case with a 14 nm gap between a stub's 18 nm end and a long
wire on each layer, which the check must report three times, and the same
shapes 36 nm apart, which it must pass:

.. code-block:: text

   M1 gap 14.0 nm at (1.009, 0.025) um
   M2 gap 14.0 nm at (1.009, 1.025) um
   M3 gap 14.0 nm at (1.009, 2.025) um
   metal_space_gaps 3 (M1 to M3 under 18 nm)
   0 passed, 1 failed

3 Results
---------

Both partitions were built again from commit 4bfee3f and measured on their
final GDS. The top was built again from commit 6ec5d4f, whose flow inputs
equal those of 4bfee3f. Its synthesis, floorplan and placement databases
come from the run on 4bfee3f, whose stage hashes match, and the placement's
stage checks were run again before the stamp was written. Tree, global
route, route, ECO and final then ran with ``make ece_top-final`` on 12
threads. Its global route ended at 47,506 overflow and its detailed route
at 163,824 markers after three passes, so it is not the thirteenth build's
layout (48,807 and 165,631).

The following table gives the gaps found.

=========== ============================== ======= ======= =======
Level       GDS                            M1      M2      M3
=========== ============================== ======= ======= =======
ece_slice   final, commit 4bfee3f          0       0       0
ece_xor     final, commit 4bfee3f          0       0       0
ece_top     final, commit 6ec5d4f          46      2,286   3,893
=========== ============================== ======= ======= =======

The check read the top's GDS in 2 minutes on 3 threads:

.. code-block:: text

   build/ece_top/final/final.gds: top cell ece_top, 501 x 475 um, database unit 0.00025 um

   layer  gaps     at a short edge  both edges long
   M1          46               46                0
   M2        2286             2286                0
   M3        3893             3893                0

   metal_space_gaps 6225 (M1 to M3 under 18 nm)
   0 passed, 1 failed

The gaps run from 2 nm to 17 nm, and 3,906 of them are 8 nm. The split
into short and long edges counts the facing parts of the two edges, which
are short at almost every gap, so it does not tell which of the deck's
rules would drop a gap. A scratch count with the deck's own test, a marker
that touches an edge of 36 nm or less of the merged layer, also put every
one of the 6,225 markers at a short edge.

The places cluster where the top's global route overflows, as the next
table shows (a count of the places file by region).

=================================================== ======= ======= =======
Region                                              M1      M2      M3
=================================================== ======= ======= =======
Load and flush pins, x 200 to 255 um, y above 340   45      1,067   1,436
South strip, y below 55 um                          0       1,193   2,362
West strip, x below 20 um                           1       18      77
Elsewhere                                           0       8       18
=================================================== ======= ======= =======

Of the 6,225 places, 5,384 lie within 50 nm of one of the router's own
markers in route/reports/5_route_drc.rpt (every M1 gap, 2,004 on M2 and
3,334 on M3), mostly end-of-line spacing (1,433 on M2 and 1,988 on M3),
metal spacing (46, 218 and 973) and end-of-line keep-out (294 and 352). The
other 841 (282 on M2, 559 on M3) lie on no marker within that distance.

Of the places where the sign-off deck reported M1.S.1 to M3.S.1 on a clean
build of commit 42749a9, four have a gap of this build within 0.3 um
(M1 at 8.812, 43.910 um and M3 at 288.765, 19.956, at 236.745, 457.983
and at 239.301, 464.229 um), and the other five lie 0.4 to 9.2 um from the
nearest one, because the two routes differ. The sign-off drc was not run
on this build's GDS.

4 Fix and what is left
----------------------

No layout fix was made. The top is routed with its overflow, and its
router's unresolved spacing and end-of-line markers on M1 to M3 go only
with a route that ends clean, which three builds aimed at the overflow
have not reached. The top's 6,225 gaps stand in ``signoff/pending``
(``metal_space_ece_top``) as a miss. The 841 gaps that lie on no router
marker have not been examined one by one.

The check covers only the 18 nm minimum on M1 to M3. The 25, 27 and 31 nm
rules at short edges, which the deck also drops, and every other rule on
the top's windows that the deck does not read are not checked by the
project. A scratch count on the slice's final GDS, which the router and the
deck pass, found 1,653 M3 gaps under 25 nm between an edge of 36 nm or less
and a longer one, and none on M2. The router's rules from the technology
LEF allow those gaps, so a check of the 25 nm rule would fail the slice's
clean routing, and it is not made.
