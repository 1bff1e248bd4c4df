.. ============================================================================
.. thirteenth_routed.rst
.. Top's thirteenth build routed, sign-off run 6
.. ============================================================================

Top: thirteenth build routed, and sign-off run 6
================================================

This record follows the thirteenth build record. The thirteenth build's
global route overflowed by 48,807, and three builds aimed at that overflow
(the twelfth, the thirteenth and the fourteenth, taken back) each left it
above 48,000. Since the current RTL had no routed top, no sign-off run and
no flat timing, the thirteenth build was routed with its overflow, taken
through the final stage and signed off, so that every miss of the current
design is measured. It is the top's first routed database on the current
RTL, and it is not signed off.

The build folder held the fourteenth build's tree and global route, so the
thirteenth build's own databases of those two stages were put back, with
stage stamps that match commit 2ace55d (whose top flow equals that of
cd61da2). ``make ece_top-final`` then ran the route, ECO and final stages
on 12 threads. The ECO round is left out (``TOP_ECO = 0``). The partitions
are the committed builds, read through their final views and placed in the
GDS from their final layouts.

1 Detailed route
----------------

The router's three passes took 1 h 47 min. Its marker counts after each:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 362202.
   [INFO DRT-0199]   Number of violations = 286230.
   [INFO DRT-0199]   Number of violations = 165631.

The last pass's markers by kind and layer (the router's own table, cut to
the main rows):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   4781      0   4363      0    834      0   2052      0
   EOL                  0   2896      0   3511      0   3049      0   1515      0    521      0    263
   Metal Spacing       32   2531      0   4204      0   2520      0   1421      0    788      0    309
   Short                0  16481   1345  11241    370  14771    370   3882    155  15078    693   1734
   eolKeepOut           0  12243      0  12062      0  21352      0   8929      0   5764      0   2541

The eighth build, on the RTL before the ninth build's changes, ended its
three passes at 6,570 markers from 10,671 overflow. Here the overflow is
4.6 times as high and the markers 25 times. They lie where the global
route overflowed. Of the 79,803 that the sign-off run's routing check
reads from the database, 39,154 lie at the load pins (x 200 to 250 um,
y 350 to 500 um) and 38,402 in the south strip under ``u_slice2`` and
``u_slice3`` (x 250 to 400 um, y 0 to 50 um).

2 Final stage
-------------

The final stage's checks passed (``CHECKS PASSED after final``, four chains
of 3,194). Its timing on the flow's extracted parasitics:

.. code-block:: text

   cells            54166
   hold buffers     5813
   clock buffers    667
   SLVT cells       1728 (3.2%)
   cell area        10048.7 um2
   utilization      50.2%
   setup WNS slow   -472.5 ps
   setup TNS slow   -233117.5 ps
   hold WNS slow    -22.8 ps
   hold WNS fast    -76.5 ps
   slow  mean register arrival   780.1 ps
   fast  mean register arrival   498.2 ps

The worst path comes in at ``ld_req_ready``, passes one of the input's hold
cells (152.8 ps at SS) and six gates of the request skid's select, and ends
at ``u_load_port.ld_req_addr[23]``, whose clock comes 95 ps before the
budget's reference. Its last gate, an AOI21x1, drives 20.9 fF at 330 ps of
slew:

.. code-block:: text

     1   25.0  146.7   76.9 1282.4 v ld_req_ready (in)
     4    4.9  101.0  152.8 1487.9 v hold35869/Y (HB4xp67_ASAP7_75t_R)
     1   20.9  330.2  159.3 2013.7 ^ _54247_/Y (AOI21x1_ASAP7_75t_R)
                            1571.6   data required time
                            -472.5   slack (VIOLATED)

The routed top, drawn from its final database:

.. image:: thirteenth_routed.png
   :width: 50%

The stage's own check ran for about 65 minutes, because its scan chain walk
counts the database's instances at every step, and the filled database has
243,585 of them. The check's verdict does not depend on it.

3 Sign-off run 6
----------------

The whole sign-off run was made on the final database, GDS and netlist,
with both partitions' final views. It took about 55 minutes. Its lines,
cut to the first figures:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 44 s
           fail cells: 35061 cells (at most 33000), buffers and ties aside; 22000 planned
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  bench        16 of 16 items passed, 410 s
   OPEN  electrical   1 of 19 items passed, 625 s
           fail slew/func/SS: 2006 pins over; worst _56417_/A1 0.9597 ns (at most 0.32)
           fail capacitance/func/SS: 8 pins over; worst u_load_port.skid_addr[1][14]$_DFFE_PP_/QN 75.03 fF (at most 46.08)
   OPEN  slack        27 of 45 items passed, 634 s
           fail setup/func/SS: -0.47514 ns (at least 0), ld_req_ready to u_load_port.ld_req_addr[23]$_DFFE_PP_/D; 2618 of 28094 endpoints miss, by 235.8 ns in all
           fail output_setup/func/SS: -0.002731 ns (at least 0), u_load_port.request_valid_q$_SDFFE_PN0P_/QN to ld_req_valid; 1 of 411 endpoints miss
           fail hold/func/SS: -0.022777 ns (at least 0), u_slice2/rd_data[207] to u_flush_arbiter.read_data[719]$_DFF_P_/D; 40 of 28083 endpoints miss
           fail hold/func/FF: -0.076507 ns (at least 0), u_slice3/rd_data[194] to u_flush_arbiter.read_data[962]$_DFF_P_/D; 717 of 28083 endpoints miss, by 13.9 ns in all
           fail output_hold/func/FF: -0.003035 ns (at least 0), u_flush_arbiter.fl_data[28]$_DFF_P_/QN to fl_data[28]; 18 of 411 endpoints miss
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 902 s
   FAIL  rtl          5 of 6 items passed, 1033 s
           fail registers: 2641 of 12707 registers' next states differ from the RTL: u_ingress.in_new[0], u_ingress.in_new[100], ...
   FAIL  ir           0 of 2 items passed, 1230 s
           fail drop/VDD: 5.3647 % (at most 2.5), 37.6 mV at clkbuf_leaf_10_clkstrip_north_net (249.534, 472.23)
           fail drop/VSS: 5.5994 % (at most 2.5), 39.2 mV at clkbuf_leaf_13_clkstrip_north_net (249.642, 472.5)
   OPEN  lvs          6 of 7 items passed, 1997 s
           fail shorts: 337 shorts: ing_new[203] to ing_old[201], VDD to VSS to _00017_ to _00018_, ...
   OPEN  clocks       15 of 24 items passed, 2209 s
           fail port_skew/func/SS/clk: 0.12583 ns (at most 0.04545), u_load_port.port_tag[7]$_DFF_P_/CLK at 0.9059, mean 0.7801; 694 of 1887 port registers over
           fail slew/func/TT: 144.24 ps (at most 60), u_flush_arbiter.skid_write[1]$_SDFFE_PN0P_/CLK; 56 of 12777 pins over
           fail port_skew/func/FF/clk: 0.072416 ns (at most 0.04545), u_ingress.spare_desc[9]$_DFF_P_/CLK at 0.4258, mean 0.4982; 65 of 1887 port registers over
   OPEN  routing      4 of 43 items passed, 3176 s
           fail rules/Short/M6: 9925 in .../routing/violations.txt: VDD and _00017_ at 212.688 389.904 um, ...
           fail shorts: 51968 shorts: _12960_ to _13805_ on M2 at 3.213 320.103 um, ...
   OPEN  drc          3 of 22 items passed, 3255 s
           fail rule/M4.S.2: 5934 of 'Min. horizontal spacing between M4 : 40nm' at (235.91, 445.02) in ece_top, ...
   OPEN  levels       1 of 2 items passed, 0 s
           fail ece_xor: build/signoff/ece_xor/report.json says OPEN
   SIGNOFF FAIL ece_top (not signed off): 19 passed; failed: size, rtl, ir; open: routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The checks that pass are lock, design, placement, structure, crossings,
grid, equivalence with the synthesized netlist, bench, parasitics, macros,
corners, coverage, power, gatesim, mutants, exceptions, constrained, sdc and
goals. The run's figures include 79,803 router markers, 51,968 shorts in
the routing check, 18,414 KLayout deck markers on the 490 of 2,448 windows
that the deck drew, and 167.0 mW in the workload. Of the deck's markers,
10,397 lie in the south strip under ``u_slice2`` and ``u_slice3`` (x 250 to
400 um, y 0 to 50 um) and 7,672 at the load pins (x 200 to 250 um, y 350 to
500 um). The table sets the run against sign-off run 5 of the eighth
build.

=========================== ============================ ============================
Figure                      Run 5 (eighth build)         Run 6 (thirteenth build)
=========================== ============================ ============================
setup WNS at SS             -384.7 ps                    -475.1 ps
failing setup endpoints     1,770 of 17,330              2,618 of 28,094
hold WNS at FF              -51.0 ps                     -76.5 ps
failing hold endpoints, FF  123                          717
port skew at SS             91.1 ps (164 registers)      125.8 ps (694 registers)
clock slew at TT            169.3 ps (125 pins)          144.2 ps (56 pins)
slew over the limit, SS     918 pins                     2,006 pins
router markers              6,570                        165,631
LVS shorts                  238                          337
static drop VDD, VSS        1.82%, 2.03%                 5.36%, 5.60%
logic cells                 under the limit              35,061 (limit 33,000)
=========================== ============================ ============================

Three checks fail outright, none of them on the pending list before this
run.

- Size. The synthesized top holds 35,061 cells besides buffers and ties,
  against 1.5 times the planned 22,000. The ninth build's RTL registered
  every signal that crossed the L with logic on its wire and added the
  merge queue and the request skid entries, which raised the top's
  registers to 12,776. No function was cut to meet the figure.
- RTL. The final netlist is proved equal to the synthesized one (equiv),
  and all 24 gatesim runs pass on both netlists, but the comparison with
  the RTL reports 2,641 of 12,707 registers differing. Its ``points.txt``
  also lists 1,875 registers as unmatched and 232 names on one side only,
  most of them bits of the sequencer's and the merge queue's unpacked
  arrays, for example ``u_sequencer.older[6][7]`` only in the RTL and
  ``u_sequencer.older[0][10]`` only in the netlist. The same comparison,
  run alone on the synthesized database (``1_synth.odb``), fails in the
  same way on 2,641 registers, so the layout adds nothing to it. Synthesis
  infers a memory for every small unpacked array and widens it into fewer,
  wider words before it maps them to flip-flops, which are then named by
  those words, not by the RTL's elements (in a run of the sequencer alone,
  the 8 words of 8 bits of ``older`` became one word of 64 bits). Two
  scratch syntheses of the top tested this, each checked by the
  comparison alone on its synthesized database:

  ============================================== ================= =========
  Synthesis                                      Comparison        Cells
  ============================================== ================= =========
  committed flow                                 2,641 differ      37,332
  frontend's memory inference off                2,130 differ,     not read
                                                 1 output differs
  arrays mapped to registers word by word before 6 of 6 items pass 37,824
  the memory passes (``memory -nomap -nowiden``
  and ``memory_map`` after reading)
  ============================================== ================= =========

  The third form is not in the committed flow, because it changes the
  synthesis of every level and would take effect only with the next
  layout of all three.
- IR drop. The static drop reaches 5.36% on VDD and 5.60% on VSS against
  the top's 2.5%. Every cell pin over 2.5% lies at the east end of the
  margin north of the northwest row, between x 225 and 275 um and y 450
  and 475 um (195 pins on VDD, 258 on VSS), where the north strip's leaf
  buffers, the load port and the load pins meet at the die's north edge.
  The drop rises toward that edge: at x 240 to 250 um the worst VDD pin
  reads 8.9 mV between y 450 and 460 um, 16.2 mV between 460 and 470 um
  and 37.6 mV in the rows above, so the grid that feeds the margin's last
  rows is the first thing to read in the next layout.
  In the eighth build the load port and its pins were not in that
  margin.

4 Project checks
----------------

The project's checks of ``scripts/signoff_all.sh`` on the final database
and netlists:

=============================== ========= ==============================================
Check                           Result    Detail
=============================== ========= ==============================================
SLVT share                      pass      3.2% (limit 35%)
floorplan (``check_floorplan``) fail      keep-out: top wires on M2 and M3 inside the
                                          controller's quarter (``_00017_``,
                                          ``_01981_`` and others); every other item passes
partition wires                 fail      1,849 top segments on M1 to M6 inside
                                          partitions: 1,640 on M6 in ``u_slice0``, 78 in
                                          ``u_slice2``, 131 in ``u_slice3``
scan shift, three netlists      pass      all 24 chains shift clean, top chains 3,194 x 4
four-state, three netlists      pass      326 core cycles judged, 0 unknown values
BIST count, three netlists      pass      5,126 cycles of 8,000, every macro passes
BIST count, damaged macro       pass      fails on ``u_slice2``'s ``u_mem_b1_d0_h1`` bit
bench assertions                pass      7 cases: every bound assertion holds on the
                                          RTL and fails on its broken copy
=============================== ========= ==============================================

The top wires in the quarter and inside ``u_slice0`` start at the load pins,
where the router's markers are densest.

Flat timing (``scripts/flat_timing.sh``, 2 sessions of 2 threads, 280 s)
read the routed top with both partitions' final netlists and each level's
extracted parasitics, 136,587 cells in all:

.. code-block:: text

   mode       corner setup WNS   setup TNS   fail  hold WNS    hold TNS   fail   x setup    x hold
   func       slow      -446.3   -213895.5   2228     -49.2     -3767.4    242    -351.7     -49.2
   func       fast           -           -      -     -89.4    -21659.7    936         -     -89.4
   scan_shift slow      4901.4         0.0      0     -20.2       -63.8      4    8889.5     -16.1
   scan_shift fast           -           -      -     -34.5      -536.9     52         -     -34.5

   func       slow   setup    -351.7  u_xor in: u_core_reset_sync.stage2$_DFF_P_/QN -> u_xor/reset_n$_DFF_P_/D
   func       fast   hold      -89.4  u_slice3 out: u_slice3/write_data[186]$_DFF_P_/QN -> u_flush_arbiter.read_data[954]$_DFF_P_/D
   flat_timing: 1 passed, 8 failed

The ``bist`` mode reads the same as ``func``. The worst path across a
boundary is the core reset into ``u_xor``'s reset register, and the worst
hold across one is a slice's read data into the flush arbiter's read
register, the endpoints that the top's own hold repair left at -76.5 ps.

5 Not run
---------

The ECO round was left out, as the flow does until the top routes clean.
The partitions' sign-off runs were not made again, since neither partition
changed (the slice's last run passes, the XOR partition's run 9 is open on
its three misses).
