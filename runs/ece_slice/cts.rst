Parity slice clock tree: SRAM clock and hold buffers
====================================================

The slice's eight buffer macros need 50 ps of hold at every input. The
clock plan brings their clock a little before the registers that drive
them, within the slack of the paths into the macros, so that hold is met
without buffers at the macro pins. This record gives the figures of the
clock tree stage and of global routing for that plan.

Tree and macro clock
--------------------

The tree builder would put the macros on a tree of their own, balanced only
against the clock gates. Before the tree is built the macros' clock pins
leave the clock net (``pre_cts.tcl``). After it is built each macro gets two
buffers of its own (``sram_clock.tcl``): one beside the driver of a tree net
that no clock gate follows, and one beside the macro's clock pin. The net is
chosen by timing a few candidates at the slow corner, so that the macro's
clock comes 30 ps (``SRAM_CLOCK_EARLY``) before the registers' mean arrival.
The constraints are then read again, so that the port budgets start from
the built tree, and timing is repaired at both corners with a hold margin
of 15 ps.

The flow's own lines for the choice:

.. code-block:: text

   [INFO FLW-0943] Macro u_mem_b0_d0_h0.u_mem clocked from delaynet_5_clk at 284.5 ps, target 283.9 ps.
   [INFO FLW-0943] Macro u_mem_b0_d1_h1.u_mem clocked from clknet_0_clk at 273.2 ps, target 284.4 ps.
   [INFO FLW-0943] Macro u_mem_b1_d1_h1.u_mem clocked from clknet_0_clk at 323.1 ps, target 285.0 ps.

The macro in the northeast corner (``u_mem_b1_d1_h1``) is the farthest from
the tree, and its two buffers and the wire between them leave it 3 ps after
the mean instead of 30 ps before.

Two earlier attempts were discarded. Hanging every macro directly on the
nearest net above a register leaf buffer put all eight on the root net of
the ungated registers' tree, up to 172 um away, and clocked them at 667 to
979 ps against a mean of 323 ps (hold down to -645 ps at the fast corner).
A single buffer beside each macro, fed from any tree net, chose the clock
port net for three macros, whose long branches then delayed every register
by 136 ps. The source buffer beside the tree net keeps the long wire off the
tree.

Results
-------

The following table gives the macros' clock and their worst hold and setup
slack at their inputs, from the timing report of global routing (global
route parasitics, functional mode) of the build with the macro gap and the
denser M5 straps (see the record of the first sign-off run).

================  ==========  ==========  ===============  ==============
Macro             Clock slow  Clock fast  Hold fast        Setup slow
================  ==========  ==========  ===============  ==============
u_mem_b0_d0_h0    292.9 ps    161.1 ps    38.7 ps          13.6 ps
u_mem_b0_d0_h1    290.6 ps    164.4 ps    85.0 ps          6.1 ps
u_mem_b0_d1_h0    302.8 ps    166.9 ps    24.2 ps          27.5 ps
u_mem_b0_d1_h1    303.6 ps    172.0 ps    57.9 ps          22.7 ps
u_mem_b1_d0_h0    295.6 ps    161.7 ps    39.3 ps          23.2 ps
u_mem_b1_d0_h1    305.2 ps    176.2 ps    67.1 ps          21.7 ps
u_mem_b1_d1_h0    284.5 ps    154.3 ps    65.2 ps          1.9 ps
u_mem_b1_d1_h1    328.7 ps    195.0 ps    48.6 ps          39.2 ps
Registers (mean)  332.8 ps    195.8 ps
================  ==========  ==========  ===============  ==============

No hold buffer sits in front of a macro input. The hold buffers that remain
are on the input ports and the shift paths:

.. code-block:: text

   SRAM clock
     hold buffers              2546
     hold buffers at macros    0

The following table gives the block's figures at the clock tree stage
(placement parasitics) and after global routing, for the first build and
for the rebuilt one.

==========================  ===========  ===========  ===========  ===========
Figure                      First, CTS   First, GRT   Rebuilt,     Rebuilt,
                                                      CTS          GRT
==========================  ===========  ===========  ===========  ===========
Cells (without taps, fill)  13,352       13,592       13,383       13,599
Hold buffers                2,290        2,496        2,367        2,546
Hold buffers at macros      0            0            0            0
Setup WNS, slow             -0.1 ps      +3.4 ps      -7.7 ps      -3.6 ps
Hold WNS, fast              +15.0 ps     +11.0 ps     +14.9 ps     +8.0 ps
Slew violations             1,889        0            1,889        0
Utilization                 53.9%        54.0%        53.9%        54.0%
Global route overflow                    0                         0
==========================  ===========  ===========  ===========  ===========

The hold buffers are on the data inputs. Their input delay counts from the
mean clock arrival at a reference register with a minimum of 0, so a port
path must outlast the early and late spread of two clock paths of about
320 ps each at 5% derate, and the uncertainty. In the first hold repair the
worst endpoints were ``delta_q`` and ``op_beat`` inputs at -50 ps.

The slew violations at the clock tree stage are the scan enable's (see
the record of scan outputs and scan enable). The repair of the enable in
``post_cts.tcl`` found nothing to do in the tree session (``FLW-0911`` and
``FLW-0912`` both report 1,889), so the enable tree is built ahead of
global routing, where the same repair on the database as read leaves one
violation (``FLW-0914``), which global routing's own repair clears.

Not checked
-----------

The figures above rest on the macros' typical-only Liberty view, derated
by 10%, and are estimates at that level. The routed figures are in the
sign-off run.
