Parity slice: routed and finished database
==========================================

The slice was built again from the floorplan with the macro gap, the M5
strap pitch of 2.7 um and the scan output gates ahead of their port
buffers. Detailed routing ended without a marker, where the first build
had kept four at the abutted macros. The ECO round then found setup and
slew misses on extracted parasitics, repaired them and routed the block
again (see the ECO record).

The following table gives the figures of each stage (slow corner for
setup, fast corner for hold, functional mode).

===========================  ============  ============  ============  ============
Figure                       Global route  Routed        After ECO     Final
===========================  ============  ============  ============  ============
Parasitics                   global route  extracted     extracted     extracted
Cells (without taps, fill)   13,599                                    14,109
Hold buffers                 2,546                                     3,056
Hold buffers at macros       0                                         3
Setup WNS                    -3.6 ps       -22.8 ps      -30.0 ps      -30.0 ps
Setup TNS                    -3.6 ps                                   -108.6 ps
Hold WNS                     +8.0 ps       +3.3 ps       +8.1 ps       +8.1 ps
Slew misses                  0             12            20            20
Router violations                          0             0             0
Utilization                  54.0%                                     54.1%
===========================  ============  ============  ============  ============

Cause of the setup miss
-----------------------

Every remaining setup miss ends on a macro's ``wd_in`` pin and starts at the
March engine's ``element`` register, whose checkerboard write data fans out
unregistered to 512 collar inputs. The macros' clock, set 30 ps before the
registers' mean arrival on placement estimates, came out between 13 and
64 ps before it once routed and extracted:

.. code-block:: text

   SRAM clock
     slow  mean register arrival   301.6 ps
     slow  u_mem_b0_d0_h1.u_mem       clock  237.3 ps  hold  194.4 ps  setup  -30.0 ps
     slow  u_mem_b1_d0_h1.u_mem       clock  263.4 ps  hold  180.1 ps  setup  -15.3 ps
     slow  u_mem_b1_d1_h1.u_mem       clock  282.3 ps  hold  183.5 ps  setup   -0.9 ps

The macros' hold slack at the fast corner is 21.8 ps or more, so the macro
clock can move 20 to 30 ps later without hold buffers. The choice of the
feeding net is made on placement estimates, while the trunks between the
two buffers of each macro are up to 100 um long. Choosing again on global
route parasitics, or a register stage on the March write data, would close
it. Neither is done yet.

Scan shift
----------

The shift simulation passed on the final database of the first build. The
run on this database is recorded in the sign-off record.

Second sign-off run
-------------------

The second sign-off run read this final database.

.. code-block:: text

   SIGNOFF FAIL ece_slice (not signed off): 19 passed; failed: equiv, rtl,
   ir, drc, slack; open: gatesim, routing, electrical, record

The following table compares the figures of both sign-off runs.

=========================  ==============  ==============
Figure                     First run       Second run
=========================  ==============  ==============
Setup slack                +3.6 ps         -30.0 ps
Hold slack                 +2.3 ps         +8.1 ps
Static drop                0.88%           0.33%
Router violations          4               10,422
Slew misses, slow          0               20
Placed cells               13,592          14,109
Utilization                                54.5%
Clock latency, skew                        301.6 ps, 46.1 ps
Port skew                                  19.2 ps
=========================  ==============  ==============

The denser M5 straps brought the static drop under the partition's 0.5%,
and ``equiv`` and ``rtl`` now fail only on pending rows that nothing fails
under. The routing and drc markers and the slew misses come from the ECO
round's reroute (see the ECO record), the setup miss from the macros'
clock, as above.
