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

8 Sign-off run 5
----------------

The whole sign-off run was made on the eighth build's final database, GDS
and netlist, with both partitions' final views and their runs of section
5. Its lines, cut to the first figures:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 207 s
   PASS  bench        15 of 15 items passed, 372 s
   PASS  macros       11 of 11 items passed, 404 s
   OPEN  electrical   0 of 19 items passed, 426 s
           fail slew/func/SS: 918 pins over; worst _21788_/Y 1.232 ns (at most 0.32), _35322_/A1 1.177 ns (at most 0.32)
           fail capacitance/func/SS: 12 pins over; worst _22566_/Y 106.8 fF (at most 46.08), _22667_/Y 96.98 fF (at most 46.08)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   OPEN  slack        28 of 45 items passed, 430 s
           fail setup/func/SS: -0.38469 ns (at least 0), u_slice0/rd_valid to u_flush_arbiter.beats_read[9]$_SDFF_PP0_/D; 1770 of 17330 endpoints miss, by 167 ns in all
           fail output_setup/func/SS: -0.11659 ns (at least 0), g_reset_branch[4].u_branch.branch$_DFF_P_/QN to ld_ready; 15 of 411 endpoints miss, by 0.256 ns in all
           fail hold/func/SS: -0.042105 ns (at least 0), ing_valid to u_ingress.ready_q$_SDFF_PN0_/D; 7 of 17321 endpoints miss, by 0.1474 ns in all
           fail hold/func/FF: -0.050989 ns (at least 0), ing_valid to u_ingress.beat_count[5]$_SDFFE_PN0P_/D; 123 of 17321 endpoints miss, by 1.327 ns in all
           fail hold/scan_shift/SS: -0.59508 ns (at least 0), u_csr.u_apb.request_wdata[14]$_DFFE_PP_/QN to u_csr.u_regs.access_wdata[14]$_DFFE_PP_/D; 53 of 17311 endpoints miss, by 25.32 ns in all
   PASS  ir           2 of 2 items passed, 756 s
   OPEN  lvs          6 of 7 items passed, 832 s
           fail shorts: 238 shorts: VDD to VSS to _00274_ to _00335_, _21594_ to ing_new[238] to scan_enable_leaf_net50, ...
   OPEN  routing      4 of 39 items passed, 1216 s
           fail rules/Short/M6: 1978 in .../routing/violations.txt: VDD and _00582_ at 19.356 64.464 um, ...
           fail shorts: 1021 shorts: _19731_ to net39133 on M2 at 3.627 67.617 um, ...
   OPEN  clocks       15 of 24 items passed, 1946 s
           fail port_skew/func/SS/clk: 0.091086 ns (at most 0.04545), u_completion.entry_tag[3][11]$_DFFE_PP_/CLK at 0.833, mean 0.742; 164 of 1935 port registers over
           fail slew/func/TT: 169.34 ps (at most 60), u_load_port.issue_addr_q[18]$_DFFE_PP_/CLK; 125 of 7663 pins over
   PASS  mutants      2 of 2 items passed, 1992 s
   OPEN  drc          3 of 16 items passed, 2743 s
           fail rule/M6.AUX.3: 191 of 'M6 may not bend' at (19.28, 80.19) in ece_top, ...
           fail rule/M4.S.2: 136 of 'Min. horizontal spacing between M4 : 40nm' at (391.71, 236.70) in ece_top, ...
   OPEN  levels       1 of 2 items passed, 0 s
           fail ece_xor: build/signoff/ece_xor/report.json says OPEN
   SIGNOFF OPEN ece_top (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Against run 4:

============================ ============== ==============
Check                        Run 4          Run 5
                             (seventh)      (eighth)
============================ ============== ==============
setup at SS                  -457.5 ps      -384.7 ps
setup endpoints missing      2,386          1,770
setup TNS at SS              -389.9 ns      -167.0 ns
output setup at SS           -183.3 ps      -116.6 ps
hold at SS                   pass           -42.1 ps
hold at FF                   -26.3 ps       -51.0 ps
scan_shift hold at SS        -621.3 ps      -595.1 ps
port skew at SS              112.4 ps       91.1 ps
clock slew at TT, pins over  73             125
slew, pins over at SS        1,168          918
capacitance, pins over       8              12
detailed route markers       7,748          6,570
routing check rule markers   7,830          6,791
routing check shorts         1,175          1,021
LVS shorts                   344            238
KLayout deck items failing   14 of 17       13 of 16
static drop VDD / VSS        1.87% / 2.27%  1.82% / 2.03%
============================ ============== ==============

Setup, slew, port skew and every layout figure improve, and the same
checks stay open. Hold is worse: the ingress port's registers behind
``ing_valid`` now miss at SS and FF (123 endpoints at FF), and the output
miss moved to ``ld_ready``, whose load port branch register stands among
the port's registers rather than at the pin (section 2). The deck's
markers split between the west strip, where the delta buses turn, and the
load pins at the notch (x 389 to 393 um, y 228 to 237 um).

9 Own scripts and flat timing
-----------------------------

On the eighth build's final netlists, with both partitions' final
netlists:

================================ ===============================================
Script                           Result
================================ ===============================================
scan shift run                   30 passed: all 24 chains shift clean, top
                                 chains 1915/1916/1915/1916
four-state run                   326 core cycles, 0 unknown control outputs
gate-level BIST count            5,126 cycles, 33 macros pass (38 passed)
SLVT share                       6.2% of 41,179 cells
floorplan check (final)          PASS
flat timing                      1 of 9 cases passed: func setup -421.4 ps
                                 at SS, func hold -55.3 ps at SS and -60.3 ps
                                 at FF, scan_shift hold -595.1 ps at SS and
                                 -415.4 ps at FF (123,600 cells)
================================ ===============================================

Flat timing's worst setup path across a partition boundary is the register
file's schedule write valid into ``u_xor`` (-421.4 ps at SS), and its worst
hold paths across a boundary are an XOR delta output into
``u_delta1_stage`` (-21.3 ps at SS) and ``u_slice1``'s BIST done into the
BIST controller (-28.1 ps at FF).

10 Open
-------

- Setup: the slice's ``rd_valid`` reaches the flush arbiter's beat count
  with no register between, from ``u_slice0`` across the L; the head
  register's select and the load port's issue logic follow. Each needs an
  RTL register or copies near its loads.
- Hold: the ingress port's registers behind ``ing_valid`` at SS and FF,
  and the scan_shift misses on the APB crossing, where ``clk``'s tree
  carries about 0.79 ns of insertion against ``pclk``'s 0.10 ns.
- Routing, LVS and DRC: the delta buses' M6 turn in the west strip beside
  ``u_slice1``, as in the seventh build.
- The ``ld_ready`` output needs its gate's branch at the pin.
- The XOR partition's three misses are unchanged, so ``levels`` stays
  open.
