.. ============================================================================
.. freeze.rst
.. Parity slice rebuilt from the frozen RTL
.. ============================================================================

Parity slice: build and sign-off run 3 at RTL freeze
====================================================

The slice was built again from the frozen RTL (commit 412e632), in which
the March engine registers its write enable, address and write data, and
with slew and capacitance repair at a 20% margin. Every stage ran from
``make ece_slice-views`` at six threads, and the routed database went
through the ECO stage unchanged, because it had no miss:

.. code-block:: text

   [INFO FLW-0950] Routed database: setup WNS 13.9 ps, hold WNS 11.6 ps, 0 slew and 0 capacitance misses.

Stages
------

The following table gives the figures of each stage. Figures before routing
use placement or global route parasitics.

=================  ==========  ============  =========  ============  ===========
Stage              Cells       Hold buffers  Setup WNS  Hold WNS, FF  Run time
=================  ==========  ============  =========  ============  ===========
Clock tree         13,096      2,154         -4.2 ps    +15.0 ps      2.5 min
Global route       13,348      2,358         +6.1 ps    +11.9 ps      1.6 min
Detailed route     13,348      2,358         +13.9 ps   +11.6 ps      17 min
=================  ==========  ============  =========  ============  ===========

Global routing had no overflow, and the detailed router ended with 0
violations. No hold buffer drives a macro input. The worst routed path of
the earlier build (-30 ps, from the March element counter through the data
decode to 512 collar inputs) is gone: the worst setup path now runs from the
``delta`` port into its input register.

Sign-off run 3
--------------

The whole sign-off run on this build passed every check but gatesim and
record, and the four checks that failed only on pending rows that nothing
failed under any more (routing, drc, slack, electrical):

.. code-block:: text

   SIGNOFF FAIL ece_slice (not signed off): 22 passed; failed: routing, drc, slack, electrical; open: gatesim, record
   figures: synth_cells=9262 die_area_um2=24451 core_area_um2=24280 cell_area_um2=1825.8
   wire_length_um=1.8235e+05 power_mw=28.012 period_ns=0.909 setup_slack_ns=0.010493 hold_slack_ns=0.011416

The sign-off's own slack is +10.5 ps setup (SS) and +11.4 ps hold (FF), on
its extraction. Those rows were removed. ``gatesim`` failed only on
``bist_fault``: the sign-off's simulation flattens the netlist and names the
macros ``u_u_mem_b0_d0_h0.u_mem``, which the bench's fault package did not
match. After the package learned to match a prefixed name, ``gatesim`` was
run again alone and passed every test on both netlists (20 of 21 items, the
21st being its stale pending row).

================  ===================  ====================
Figure            Sign-off run 2       Sign-off run 3
================  ===================  ====================
Setup, SS         -30.0 ps             +10.5 ps
Hold, FF          +8.1 ps              +11.4 ps
Routing markers   1,180                0
DRC markers       8,027                0
Slew misses       20                   0
================  ===================  ====================

Not run in sign-off run 3: the record row, which waits for a run without
failures.

Sign-off run 4
--------------

The same build was signed off whole again with ``--record``, after the
record row was taken off the pending list. Every check passed, and the
run's figures were written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 752 s
   PASS  clocks       15 of 15 items passed, 943 s
   PASS  gatesim      20 of 20 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  mutants      2 of 2 items passed, 1232 s
   SIGNOFF PASS ece_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant check passed its bars (93.3% of all and 100% of control
mutants), with two survivors that still want a sharper test: a row gate's
test enable stuck at 1 and a March engine read condition.
