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
final GDS. The top's rebuild from the same commit did not reach its GDS in
that run, and no earlier top layout was at hand, so the check has not run
on the top.

The following table gives the gaps found.

=========== ============================== ======= ======= =======
Level       GDS                            M1      M2      M3
=========== ============================== ======= ======= =======
ece_slice   final, commit 4bfee3f          0       0       0
ece_xor     final, commit 4bfee3f          0       0       0
ece_top     not built to GDS               not run not run not run
=========== ============================== ======= ======= =======

The nearest figures of the top are the router's own. Its last pass in the
thirteenth build left these markers on M1 to M3 (thirteenth_routed.rst,
section 1), among 165,631 on every layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3
   EOL                  0   2896      0   3511
   Metal Spacing       32   2531      0   4204
   Short                0  16481   1345  11241

Those markers lie where the global route overflowed by 48,807, which is
the top's open routing item. Whether every gap under 18 nm in the top's GDS
lies at one of them has not been measured.

4 Fix and what is left
----------------------

No layout fix was made. The top is routed with its overflow, and its
router's unresolved spacing and end-of-line markers on M1 to M3 go only
with a route that ends clean, which three builds aimed at the overflow
have not reached. The top's gaps stand in ``signoff/pending``
(``metal_space_ece_top``) until the check has run on a top GDS.

The check covers only the 18 nm minimum on M1 to M3. The 25, 27 and 31 nm
rules at short edges, which the deck also drops, and every other rule on
the top's windows that the deck does not read are not checked by the
project. A scratch count on the slice's final GDS, which the router and the
deck pass, found 1,653 M3 gaps under 25 nm between an edge of 36 nm or less
and a longer one, and none on M2. The router's rules from the technology
LEF allow those gaps, so a check of the 25 nm rule would fail the slice's
clean routing, and it is not made.
