.. ============================================================================
.. seventh_build.rst
.. Top's seventh build routed, sign-off run 4
.. ============================================================================

Top: seventh build, routed, and sign-off run 4
==============================================

This record follows ``sixth_build.rst``, whose section 8 covers the seventh
build's tree and global route. The seventh build is made from synthesis
with the RTL of commit f797a91 and routed with the detailed route script of
commit ed01266, on 12 threads and on the partition builds of
``ece_slice/freeze.rst`` and ``ece_xor/freeze.rst``. Its detailed route,
final stage, sign-off run 4 and the project's own scripts are recorded
here. It is the first top build since the fifth with a whole sign-off run.

1 Partition sign-off runs
-------------------------

Both partitions' whole sign-off runs were made again on the RTL of commit
f797a91 (the slice with ``--record``), so that run 4 reads them at the
top's RTL:

.. code-block:: text

   SIGNOFF PASS ece_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN ece_xor (not signed off): 24 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's recorded figures did not change (miss cost 256 cycles). The XOR
partition's run 6 is open on the three misses of its runs 4 and 5, with the
same figures: hold -8.9 ps at FF at the ``in_new`` input registers, 36 pins
over the slew limit at FF on one net (373 ps), and port skew 46.8 ps at
``u_mbist.fail``.

2 Detailed route
----------------

The three passes, with the partition masters completed in place:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37073.
   [INFO DRT-0199]   Number of violations = 11035.
   [INFO DRT-0199]   Number of violations = 7748.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    268     19    336      3    282      7    135     57   1431      8     54
   eolKeepOut           0   1002      0    455      0    571      0    627      0    242      0     12

The route ends at 7,748 markers (sixth build 8,847). Counted in squares of
50 um, the markers gather at the west edge: 2,599 between x 0 and 50 um
and y 100 and 150 um, 1,005 in the square below it, and 843 in the south
strip between x 300 and 350 um, where the flush FIFO stands. The 1,431 M6
shorts lie between x 0 and 50 um and y 100 and 175 um, on the delta bus
nets of ``u_delta2_stage`` (626), ``u_delta1_stage`` (485) and
``u_delta3_stage_a`` (286) and the supply straps. That is where the global
route's M6 overflow sits, in the west strip beside ``u_slice1``
(``sixth_build.rst``, section 5): the delta buses turn there on M6 on their
way from ``u_xor`` down to the south strip.

3 Final database
----------------

The final stage wrote the seventh build's database and GDS, and its
checks passed (``CHECKS PASSED after final``, top chains
1913/1915/1913/1914). Its report, on the stage's extracted parasitics:

.. code-block:: text

   cells            41829
   hold buffers     5301
   SLVT cells       1830 (4.4%)
   cell area        7417.8 um2
   setup WNS slow   -457.5 ps
   setup TNS slow   -394978.4 ps
   hold WNS fast    -26.3 ps
   hold TNS fast    -673.2 ps

.. image:: seventh_build_final.png
   :width: 50%

The worst path is new. It runs from the ingress port's ``spare_valid``
through a chain of 20 repeaters to the head register's select at
``head_old[255]``:

.. code-block:: text

    854.4 ^ u_ingress.spare_valid$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_SL)
    869.4 v _23004_/Y (INVx8_ASAP7_75t_SL)
    919.3 v load_slew38601/Y (BUFx16f_ASAP7_75t_SL)
   1007.9 v wire38600/Y (BUFx16f_ASAP7_75t_SL)
   ...
   2032.6 v load_slew38580/Y (BUFx16f_ASAP7_75t_SL)
   2083.4 ^ _38900_/Y (NAND2x1_ASAP7_75t_SL)
   2122.1 ^ u_ingress.head_old[255]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -457.5   slack (VIOLATED)

The select drives the 582 head register multiplexers along the west strip.
The design repair strings its repeaters one after another along the
strip, so the last register waits for every one of them, as the seventh
placement's ``issue_merge`` chain did.

4 Sign-off run 4
----------------

The whole sign-off run was made on the seventh build's final database, GDS
and netlist, with both partitions' final views and their runs of section
1. Its lines, cut to the first figures:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 79 s
   OPEN  electrical   0 of 19 items passed, 550 s
           fail slew/func/SS: 1168 pins over; worst _22716_/Y 1.532 ns (at most 0.32), _35134_/A2 1.31 ns (at most 0.32)
           fail capacitance/func/SS: 8 pins over; worst _22719_/Y 113.4 fF (at most 46.08), _22721_/Y 107.8 fF (at most 46.08)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   OPEN  slack        30 of 45 items passed, 550 s
           fail setup/func/SS: -0.45748 ns (at least 0), u_ingress.spare_valid$_SDFF_PN0_/QN to u_ingress.head_old[255]$_DFF_P_/D; 2386 of 17314 endpoints miss, by 389.9 ns in all
           fail output_setup/func/SS: -0.18334 ns (at least 0), u_completion.read_pointer[1]$_SDFF_PN0_/QN to cpl_data[1]; 20 of 411 endpoints miss, by 3.159 ns in all
           fail hold/func/FF: -0.026287 ns (at least 0), g_control[0].pipe_valid$_SDFF_PN0_/QN to g_control[0].pipe_op[0][1]$_DFF_P_/SI; 188 of 17305 endpoints miss, by 1.128 ns in all
           fail hold/scan_shift/SS: -0.62126 ns (at least 0), u_csr.u_apb.request$_SDFF_PP0_/QN to u_csr.u_sync_request.stage1$_DFF_P_/D; 46 of 17302 endpoints miss, by 26.29 ns in all
   PASS  coverage     3 of 3 items passed, 628 s
   PASS  power        4 of 4 items passed, 662 s
   OPEN  lvs          6 of 7 items passed, 751 s
           fail shorts: 344 shorts: _07027_ to ing_old[115], _07662_ to ing_new[59], ...
   PASS  bench        15 of 15 items passed, 802 s
   PASS  macros       11 of 11 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1288 s
   OPEN  routing      4 of 39 items passed, 1653 s
           fail rules/Short/M6: 1894 in .../routing/violations.txt: VDD and _01435_ at 20.439 91.408 um, ...
           fail shorts: 1175 shorts: net39630 to net42596 on M2 at 1.377 104.877 um, ...
   PASS  gatesim      22 of 22 items passed, 1655 s
   OPEN  clocks       15 of 24 items passed, 1766 s
           fail port_skew/func/SS/clk: 0.11235 ns (at most 0.04545), u_completion.read_pointer[0]$_SDFF_PN0_/CLK at 0.8556, mean 0.7432; 465 of 1932 port registers over
           fail slew/func/TT: 204.72 ps (at most 60), u_sequencer.alloc_stripe[17]$_DFFE_PP_/CLK; 73 of 7656 pins over
   PASS  sdc          30 of 30 items passed, 1768 s
   PASS  mutants      2 of 2 items passed, 2407 s
   OPEN  drc          3 of 17 items passed, 3944 s
           fail rule/M4.S.2: 236 of 'Min. horizontal spacing between M4 : 40nm' at (5.39, 270.73) in ece_top, ...
           fail rule/M6.AUX.3: 183 of 'M6 may not bend' at (19.28, 102.08) in ece_top, ...
           fail rule/V6.S.1-2-3: 27 of 'Min. spacing between V6 : 45nm' at (11.82, 113.49) in ece_top, ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   OPEN  levels       1 of 2 items passed, 0 s
           fail ece_xor: build/signoff/ece_xor/report.json says OPEN
   SIGNOFF OPEN ece_top (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

No check fails outright. The macros check passes in a whole run for the
first time, and ``levels`` now reads both partitions' runs at the top's
RTL: the slice's PASS is accepted and only the XOR partition's three
misses hold it open. Against run 3:

============================ ============== ==============
Check                        Run 3 (fifth)  Run 4 (seventh)
============================ ============== ==============
setup at SS                  -1,029.3 ps    -457.5 ps
setup endpoints missing      2,032          2,386
output setup at SS           -248.8 ps      -183.3 ps
hold at FF                   -38.9 ps       -26.3 ps
scan_shift hold at SS        not recorded   -621.3 ps
port skew at SS              94.7 ps        112.4 ps
clock slew at TT, pins over  46             73
slew, pins over at SS        1,499          1,168
worst slew at SS             4.1 ns         1.532 ns
detailed route markers       26,813         7,748
routing check rule markers   not recorded   7,830
routing check shorts         not recorded   1,175
LVS shorts                   678            344
KLayout deck items failing   18 of 21       14 of 17
static drop VDD / VSS        1.45% / 1.77%  1.87% / 2.27%
macros                       open           pass
============================ ============== ==============

The static drop rose on both rails and stays under the top's 2.5%, worst
in the west strip (x 16, y 106 um). The rise was not examined.
The setup, hold, LVS and routing figures fall, but the top still misses
every timing and layout limit that run 3 missed. The worst setup path is
the ``spare_valid`` chain of section 3, and the output miss is
``cpl_data`` behind the completion FIFO's read pointer. The scan_shift hold
misses are the APB crossing's request and write data into their core-side
synchronizer and holding registers, timed in that mode because the tester
drives ``clk`` and ``pclk`` from one edge. The deck's markers moved from
the flush FIFO to the west strip (x 0 to 20 um, y 96 to 135 and 260 to 310
um), where the delta buses and the ingress registers meet, and the M6
shorts are those of section 2. The port skew leads at the completion port
(``read_pointer[0]`` 112.4 ps after the mean), and the clock slew at the
sequencer's directory registers. The deck's V6 spacing item names the top
grid's M6 to M7 via arrays.

5 Own scripts and flat timing
-----------------------------

On the seventh build's final netlists, with both partitions' final
netlists:

================================ ===============================================
Script                           Result
================================ ===============================================
scan shift run                   30 passed: all 24 chains shift clean, top
                                 chains 1913/1915/1913/1914
four-state run                   326 core cycles, 0 unknown control outputs
gate-level BIST count            5,126 cycles, 33 macros pass (38 passed)
SLVT share                       4.4% of 41,829 cells
floorplan check (final)          PASS
flat timing                      1 of 9 cases passed: func setup -531.7 ps
                                 at SS, func hold -32.8 ps at FF, scan_shift
                                 hold -621.3 ps at SS and -434.6 ps at FF
                                 (124,250 cells)
================================ ===============================================

Flat timing's worst setup path across a partition boundary is the
schedule address from the register file into ``u_xor`` (-531.7 ps at SS),
which sign-off reads through the XOR partition's timing view at less than
the top's worst. Its worst hold paths across a boundary are the XOR delta
outputs into ``u_delta3_stage_a`` (-16.8 ps at SS) and the slice's write
data into the flush arbiter (-21.2 ps at FF).

6 Open
------

- Setup: the head register's select (``spare_valid``) and, in the seventh
  placement, the ``issue_merge`` select reach hundreds of registers
  through chains of repeaters that the design repair strings one after
  another. Each needs copies of its register, or a buffer tree, before the
  top can close. The core reset's fanout (``sixth_build.rst``, section 8)
  is the other large group.
- Routing, LVS and DRC: the markers, shorts and deck items now lie in the
  west strip, where the delta buses turn on M6 beside ``u_slice1``. The
  buses need their turn moved into the south strip or kept on M7, by the
  global route or a blockage.
- The scan_shift hold misses on the APB crossing are not yet answered.
- The electrical check's four ``scan_out`` ports meet the gates that the
  final stage puts on them with no buffer between.
- The XOR partition's three misses are unchanged, so ``levels`` stays
  open.
