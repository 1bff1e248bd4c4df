Parity slice: first sign-off run on the routed block
====================================================

The first routed slice (13,592 cells, 4 routing markers left by the
detailed router) went through the whole sign-off. Timing passed in every
mode at both corners on extracted parasitics, with 3.6 ps of setup slack and
2.3 ps of hold slack, and drc, lvs, grid, clocks, power and the bench
passed. Seven checks failed.

.. code-block:: text

   SIGNOFF FAIL ece_slice (not signed off): 21 passed; failed: gatesim, equiv,
   rtl, routing, ir, electrical, record

The following table lists each failing item with its figure, its cause and
what follows from it.

=================================  ==========================  ==========================================
Item                               Figure                      Cause and action
=================================  ==========================  ==========================================
routing rules/Metal_Spacing/M4     4 markers                   The two macros of each column abut, and the
                                                               upper one's ``rd_out[0]`` pin lies 48 nm
                                                               above the lower one's M4 obstruction. The
                                                               columns now keep ten M4 pitches between
                                                               their macros (``macro_place.tcl``).
ir drop/VDD, drop/VSS              0.84%, 0.88% (limit 0.5%)   Worst at the clock root buffers in the
                                                               middle of the core, fed over 18 nm rails
                                                               between M5 straps 5.4 um apart. The M5
                                                               pitch is now 2.7 um (``pdn.tcl``).
electrical port_buffers            ``scan_out[0..3]``          The scan output gate drove the port
                                                               itself. The gate now sits ahead of the
                                                               port buffer (``scan_insert.tcl``).
equiv, rtl outputs and registers   4 outputs, 1,877 registers  Scan inserted after synthesis; the
                                                               configuration needs its ``[[inserted]]``
                                                               entry.
gatesim synth and final            ``test=bist_fault``         Fails on the synthesized netlist as on the
                                                               final one: no macro model took the
                                                               injected fault in ``u_slice2`` macro 5.
                                                               The bench's fault injection does not reach
                                                               the netlist's macro instances; not a layout
                                                               fault.
record                             no row                      ``runs/signoff.csv`` has no row for the
                                                               slice: a run with ``--record``.
=================================  ==========================  ==========================================

The figures of the run:

.. code-block:: text

   figures: bench_ingress_gbps=281.63 bench_bist_cycles=5126 synth_cells=9292
   die_area_um2=24421 core_area_um2=24251 cell_area_um2=1856.2
   wire_length_um=2.0062e+05 power_mw=28.137 period_ns=0.909
   setup_slack_ns=0.003587 hold_slack_ns=0.002262

The three layout fixes change the floorplan, so the slice was built again
from the floorplan stage.
