XOR partition global route: ingress ports against the gated tree
================================================================

Global routing of the XOR partition ended without overflow, but with setup
and hold misses at the ingress ports that repair could not settle. The
slice, with the same flow, closed at global route (+3.4 ps setup, +11.0 ps
hold).

The following table gives the figures of the clock tree stage (placement
parasitics) and of global routing.

=========================  ==============  ==============
Figure                     Clock tree      Global route
=========================  ==============  ==============
Cells (without taps)       28,525          28,509
Hold buffers               4,533           4,517
Setup WNS, slow            -110.2 ps       -72.7 ps
Setup TNS, slow            -8,974.6 ps     -2,160.2 ps
Hold WNS, fast             +14.9 ps        -46.2 ps
Hold TNS, fast             0               -576.6 ps
Global route overflow                      0
Utilization                49.6%           49.8%
=========================  ==============  ==============

Cause
-----

The ingress registers (``in_new_q``, ``in_old_q``) and the clock gate in
front of them are far from the registers' mean clock arrival, from which
the port budgets count. The gate's enable comes straight from ``in_valid``,
and the gate is clocked at the top of the tree, 206 ps before the mean:

.. code-block:: text

   Startpoint: in_valid (input port clocked by clk)
   Endpoint: u_in_gate.u_icg (rising clock gating-check end-point clocked by clk)
                         380.5  380.5   clock network delay (propagated)
                         636.3 1016.8 ^ input external delay
                         174.5 1083.5   clock network delay (propagated)
                         -69.3  987.2   library setup time
                                -72.7   slack (VIOLATED)

Behind the gate the ingress registers are clocked late, 60 ps after the
reference register at the fast corner, so that each data input needs about
70 ps of hold delay (four to six buffers). At the slow corner those buffers
push the same inputs past the setup budget. Repair at global route removed
369 of them for setup and put 308 back for hold, and left both misses:

.. code-block:: text

   [INFO RSZ-0059] Removed 369 buffers.
   [INFO RSZ-0046] Found 407 endpoints with hold violations.
        final |  0 | 308 | 0 | +0.4% | -19.454 | -714.912 | in_old_q[240]$_DFF_P_/D

Fix
---

None within the flow yet. The gating check needs ``in_valid`` registered
before the clock gate, or the gate moved down the tree, which is an RTL
change. The input registers need their clock within the port skew limit of
the mean (the sign-off's 30 ps on ASAP7), which the tree builder does not
give a gated branch. Both stay open, and the partition went on to detailed
route so that the rest of its sign-off could run.
