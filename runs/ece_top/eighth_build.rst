.. ============================================================================
.. eighth_build.rst
.. Top's eighth build: reset branches
.. ============================================================================

Top: eighth build, reset branches
=================================

This record follows ``seventh_build.rst``. The eighth build is made from
synthesis with the RTL of commit 56905d2 and the flow of the seventh, on
12 threads and on the same partition builds.

1 Changes
---------

The seventh build's global route failed by 414.6 ps from the core reset
synchronizer to the register file, through the reset mux and a chain of
19 repeaters across the L (``sixth_build.rst``, section 8), and the reset's
fanout held much of the total. Commit 56905d2 gives each core unit a reset
branch register of its own (``rtl/ece_reset_branch.sv``): the register
file, the ingress, the sequencer, the completion port, the load port, the
slice control pipes and the flush arbiter. Each branch is one edge after
the synchronizer, so the top's units leave reset on the same edge as the
partitions, which register ``rst_n`` once inside. The port gates take
their unit's branch, so no port transfers while the logic behind it is in
reset. The ports now follow ``rst_n`` three edges after it changes
(interface, section 6.11), and the testbench's reset model follows. With
the bench's model left at two edges, the ``core_reset`` run fails on the
new RTL:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 179 s
           fail run/test=core_reset: BENCH FAIL ld_ready high while the core is in reset (at 15600.003 ns)

The placement script's reset branches (``flow/ece_top/reset_branches.tcl``)
now serve the five partition pins alone, since the port gates no longer
sit on the synchronizer's net:

.. code-block:: text

   [INFO FLW-0998] Gave 5 partition pins their own reset branch.

The same commit selects the ``in_new`` registers on ``issue_beat``, which
settles before ``issue_merge``, since the registers' clock gate opens only
for a beat or a merge. Bench, coverage, mutants, design and four-state
runs pass on the new RTL. The mutant draw leaves one new survivor, judged
equivalent (``freeze.rst``).

2 Placement
-----------

The eighth placement against the seventh, at SS with placement
parasitics:

=========================== ============ ============
Figure                      Seventh      Eighth
=========================== ============ ============
setup WNS                   -198.9 ps    -141.6 ps
setup TNS                   -99,014 ps   -3,581 ps
hold WNS at FF              -1.9 ps      -1.6 ps
cells                       33,102       33,152
cell area                   6,105.2 um2  6,135.8 um2
SLVT share                  3.8%         6.0%
top chains                  1913/1915    1915/1916
=========================== ============ ============

The total falls from -99.0 to -3.6 ns. The reset paths and the
``issue_merge`` chain are gone from the worst list. The worst path now runs
from the sequencer's version registers through the record check to the
load port's ``pop_q`` beside the load pins (-141.6 ps), with 300 ps of wire
across the L. The load branch's path to ``ld_ready`` follows (-112.1 ps at
the 365 ps output budget), because the branch register stands among the
load port's registers rather than at the pin.

3 Tree
------

=============================== ============== ==============
Figure                          Seventh        Eighth
=============================== ============== ==============
setup WNS at SS                 -247.1 ps      -234.6 ps
setup TNS at SS                 -176,689 ps    -31,173 ps
hold WNS at FF                  -18.2 ps       -20.1 ps
hold buffers                    5,301          4,821
hold repair time                12 min         39 min
cells                           41,335         40,696
cell area                       7,288.9 um2    7,259.4 um2
=============================== ============== ==============

The hold repair took 39 minutes. For about 25 of them its worst endpoint
stayed at one shift path (``u_load_port.issue_addr_q[18]`` at its scan
input, -77.5 ps) while the total fell slowly. It ended at -20.0 ps
against its 15 ps margin, with fewer buffers than the seventh's. The
worst setup path after the tree runs from the load port's
``request_credit[1]`` through the issue logic to ``issue_addr_q[28]``
(-234.6 ps), across two wires of about 140 ps each, with 163 ps of clock
slew at the launching register.

4 Global route
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2100525        432017           20.57%             5 /  0 / 1793
   M6             1390867        269806           19.40%             8 /  0 / 7475
   Total         13597769       2354069           17.31%            16 /  9 / 10671

   setup WNS slow   -247.3 ps        (seventh build -414.6 ps)
   setup TNS slow   -86589.5 ps      (seventh build -316004 ps)
   hold WNS fast    -46.3 ps         (seventh build -34.2 ps)

The setup total at global route falls to a quarter of the seventh's. The
overflow rises from 9,462 to 10,671, most of it on M6 in the west strip
beside ``u_slice1``, where the delta buses turn (``seventh_build.rst``,
section 2). The worst paths run from the ingress descriptor through the
hold stage to the load port's ``pop_q`` (-247.3 ps) and from ``u_slice0``'s
read output to the flush arbiter's beat count (-238.4 ps).

5 Partition sign-off runs
-------------------------

Both partitions' whole sign-off runs were made again on the RTL of commit
56905d2 (the slice with ``--record``):

.. code-block:: text

   SIGNOFF PASS ece_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN ece_xor (not signed off): 24 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's recorded figures change only where the testbench's traffic
moved: 23,670 bench cycles against 23,604, a miss cost of 248 cycles
against 256, and 28.006 mW of power against 28.012. The XOR partition's run 7
is open on the same three misses with the same figures.

6 Detailed route
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34678.
   [INFO DRT-0199]   Number of violations = 10013.
   [INFO DRT-0199]   Number of violations = 6570.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    212     12    249      2    249      4    106     29   1500      5     83
   eolKeepOut           0    912      0    328      0    355      0    493      0    195      0     27

The route ends at 6,570 markers (seventh build 7,748). The west edge still
holds most of them, 3,850 between x 0 and 50 um and y 50 and 150 um, and
the 1,500 M6 shorts are the delta bus nets of ``u_delta2_stage`` (682),
``u_delta1_stage`` (417) and ``u_delta3_stage_a`` (286) and the supply
straps there, as in the seventh build. The flush FIFO's square (x 300 to
350 um in the south strip) falls from 843 to 260.

7 Final database
----------------

The final stage wrote the eighth build's database and GDS, and its checks
passed (``CHECKS PASSED after final``, top chains 1915/1916/1915/1916):

.. code-block:: text

   cells            41179
   hold buffers     4821
   SLVT cells       2567 (6.2%)
   cell area        7386.2 um2
   setup WNS slow   -384.7 ps
   setup TNS slow   -166401.1 ps
   hold WNS fast    -49.2 ps
   hold TNS fast    -1161.6 ps

.. image:: eighth_build_final.png
   :width: 50%

Setup improves on the seventh's -457.5 ps and -395.0 ns, and hold at FF is
worse (-49.2 against -26.3 ps), at the ingress port's registers behind
``ing_valid``. The worst setup path now starts at ``u_slice0``'s
``rd_valid`` output, which runs through about ten repeaters from the
slice's port edge to the south strip and then through the flush arbiter's
beat count logic to ``beats_read[9]`` (-384.7 ps). The count takes the
slice's valid before any register of the arbiter's, which an RTL change
would answer.
