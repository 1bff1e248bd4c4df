XOR partition: first sign-off run on the routed block
=====================================================

The routed XOR partition (28,509 cells, no router marker) went through the
whole sign-off without an ECO round, because the round could not route its
repairs yet (see the slice's ECO record). Its final database and GDS were
written from the routed database by the flow's finishing steps, run by hand
outside make, before the fixes for the scan output gates and the M5 strap
pitch, so they are not the current scripts' result.

.. code-block:: text

   SIGNOFF FAIL ece_xor (not signed off): 9 passed; failed: equiv, rtl,
   structure, crossings, placement, macros, grid, routing, antenna, power,
   ir, drc, lvs, corners, parasitics, clocks; open: gatesim, slack,
   electrical, record

Every check in the failed list passed its own items and failed only on a
pending row that nothing fails under any more: placement, grid, structure,
lvs, equiv, rtl, crossings, routing, macros, parasitics, corners, power,
ir, drc, clocks and antenna. The real misses are in the following table.

=======================  ==================================  ==========================================
Item                     Figure                              Cause
=======================  ==================================  ==========================================
slack setup/func/SS      -51.2 ps, 161 endpoints             Ingress registers behind ``u_in_gate`` and
                                                             the gate's enable from ``in_valid`` (see the
                                                             record of its global route).
slack hold/func/SS, TT   -39.1 ps, -40.2 ps                  Same ingress registers, clocked late against
                                                             the mean arrival.
electrical slew/SS       ``scan_out_gate_0/B`` 377 ps        The scan output gates take ``scan_en`` from
                         (limit 320 ps)                      its port on the west edge over the whole
                                                             block. The scan pins now share the southwest
                                                             corner (``pins.tcl``), to be rebuilt.
electrical slew/FF       ``_33979_/A`` 320.5 ps              Left by the missing ECO round.
gatesim bist_fault       synthesized and final netlists      No macro model took the injected fault; the
                                                             bench's fault injection, not the layout.
record                   no row                              A run with ``--record``.
=======================  ==================================  ==========================================

The figures of the run:

.. code-block:: text

   figures: synth_cells=23094 die_area_um2=10774 core_area_um2=10661
   cell_area_um2=3753.4 wire_length_um=1.9584e+05 power_mw=9.1744
   period_ns=0.909 setup_slack_ns=-0.051214 hold_slack_ns=-0.044001

The scan shift simulation passed on this final database (four chains of
586 and 587 flops, 0 mismatches).
