Parity slice placement: stage checks on broken inputs
=====================================================

Every stage of ``make ci-place`` ends with ``flow/scripts/check_stage.tcl``
on the stage's database, and the placement stage also reads the names of
the BIST and scan shift constraints. Each check was run once on an input
broken on purpose, taken from the placed slice of a passing run, to see it
fail. The broken inputs were made in a scratch folder and are not kept.

The following table lists each broken input and the check's own lines.

=============================  ================================================  ======
Broken input                   Check output                                      Exit
=============================  ================================================  ======
Functional SDC without its     ``CHECK FAIL: There are 270 unconstrained         1
``set_output_delay`` lines     endpoints.``
Functional SDC naming          ``CHECK FAIL: SDC query 'get_ports scan_enable'   1
``scan_enable``                matches nothing``
BIST SDC naming the March      ``CHECK FAIL: SDC query 'get_cells                1
engine's ``running`` register  {u_mbist.running$*}' matches nothing``
Macro ``u_mem_b0_d1_h0`` moved ``CHECK FAIL: Macros u_mem_b0_d0_h0.u_mem and     1
5 um onto its neighbour and    u_mem_b0_d1_h0.u_mem overlap``,
unfixed                        ``... is not fixed (PLACED)``,
                               ``CHECK FAIL: Placement is not legal: DPL-0033``
VDD pin of cell ``_08518_``    ``CHECK FAIL: Supply pin _08518_/VDD is not on a  1
disconnected                   POWER net``
=============================  ================================================  ======

The supply check also failed on a real run: the first placement of the
slice left the supply pins of 1,947 repair and port buffers unconnected
(see the record of that run). ``check_power_grid`` passed on the database
with the disconnected pin, because it traces only the cells already on the
net, so the check of every cell's supply pins is the one that catches it.

Not checked
-----------

A macro off the manufacturing grid or outside the core, and a clock gate
whose test enable is not driven from ``scan_en``, were not tried.
