.. ============================================================================
.. fifth_build.rst
.. Top's fifth build: load request skid, denser supply mesh
.. ============================================================================

Top: fifth build
================

This record follows ``third_pass.rst``, whose fourth placement was run only
through global route. The top is built again from synthesis with the
committed flow (12 threads), on the same frozen partitions.

1 Changes
---------

Each change answers a finding of the fourth placement or of sign-off run 2:

- The load request port has a skid register behind its port register
  (``rtl/ece_load_port.sv``), so ``ld_req_ready`` reaches only the port and
  skid registers. In the fourth placement it reached 106 endpoints at
  -926 ps. The change is listed in ``freeze.rst``.
- The top's supply grid has a second M6 pair under the notch edge and M8
  and M9 straps at a 6.25 um pitch in place of 12.5 um
  (``flow/ece_top/pdn.tcl``, section 2). The feed points under the bumps
  were written again from the new M9 straps (``make power-sources``).
- The top's scan stitch leaves out the end swap that the partitions use.
  The first placement of this build stopped in it:

  .. code-block:: text

     [ERROR FLW-0905] Chain end u_csr.u_sync_request.stage1$_DFF_P_ is a synchronizer stage.

  Two first stages stood side by side at the end of a chain, so the swap
  put one first stage in place of the other. The synchronizer pairing that
  follows puts each second stage straight after its first, and its own
  check (``FLW-0996``) stops the stage if a first stage still opens or
  ends a chain.

2 Supply grid
-------------

Sign-off run 2 read 3.14% on VSS and 2.64% on VDD against the top's 2.5%,
worst at the notch strip's clock leaves (x 384, y 236 um). The drop was
taken apart on run 2's database with OpenROAD's static analysis
(``analyze_power_grid``), given the instance powers, layer resistances and
feed points of run 2's IR step, by setting one group of layers almost to no
resistance at a time (VSS only). These are diagnostic figures, not
sign-off's:

========================================== ============ ==================
Layers given almost no resistance          VSS drop     Worst place
========================================== ============ ==================
none (run 2)                               3.14%        notch clock leaves
M8, M9 and V8                              2.11%        notch clock leaves
M7 to M9                                   1.99%        notch clock leaves
M5 to M9                                   0.78%        west strip leaves
M5, M6 and M8 to M9                        0.82%        west strip leaves
M8 and M9 at 0.42 of their resistance      2.58%        notch clock leaves
the same and M6                            1.90%        notch clock leaves
the same and M5                            1.77%        inside ``u_slice2``
========================================== ============ ==================

M7 carried little of the drop, and most of it lay in the M5 and M6 straps
and in the M8/M9 mesh. The notch strip is 12 um high, and it held one M6
pair of the regular 10.8 um pitch, at its foot (y 229.2 um), with the M7
straps ending there. Its upper rows therefore drew their current down the
M5 straps to that one pair. The nearest VSS bump is 36 um to the south,
since the row of VSS bumps at y 250 um lies over the controller's quarter.

The grid of run 2's database was then built again with the new
``pdn.tcl`` (``pdngen -ripup``, then the script), and the same analysis was
run on it with the feed points of the new M9 straps. The IR item stays open
until a sign-off run judges the new grid:

================ ============ ============
Rail             Run 2        Regridded
================ ============ ============
VDD              2.64%        1.39%
VSS              3.14%        1.64%
================ ============ ============

The M8 and M9 straps carry no signal, so the denser mesh costs no routing
track. The extra M6 pair takes two M6 tracks of the band between the south
row of slices and the northwest partitions.

A change to the port clock moves was tried on the fourth placement's clock
tree and left out. A port register that found no tree buffer within its
window moved to the nearest earlier buffer, to be delayed in the next
round. The rounds did not settle (92, 67, 117 and 119 moves), and the port
registers spread from -328.9 to +253.3 ps about the mean at SS, against
-31.3 to +84.4 ps before.

3 Placement
-----------

.. code-block:: text

   [INFO FLW-0923] Stitched 4 top chains, lengths 1884 1885 1884 1885, balance 0.1%.
   [INFO FLW-0998] Gave 10 port gates and partition pins their own reset branch.

   setup WNS slow   -376.1 ps        (fourth placement -926.1 ps)
   setup TNS slow   -65673.0 ps      (fourth placement -34807 ps)
   cells            32128
   utilization      48%

The skid register took ``ld_req_ready`` off the failing paths. A scratch
global route of the global placement (five iterations, 3 threads)
overflowed by 7,011, against 6,003 for the fourth placement. The failing
paths, grouped by startpoint (placement parasitics, SS):

==================================== ========== ========== ============
Startpoint                           Endpoints  Worst (ps) TNS (ps)
==================================== ========== ========== ============
``u_load_port.skid_valid``           48         -376.1     -7,181.7
``u_flush_arbiter.read_pointer``     221        -295.4     -26,547.5
``u_load_port.port_tag``             22         -220.9     -1,907.6
``u_sequencer.flush_slot``           24         -209.8     -3,957.5
``u_ingress.head_desc``              177        -202.6     -20,335.8
``u_csr.u_regs.record_base_low``     17         -157.8     -1,580.3
``u_csr.u_regs.parity_base_low``     11         -149.9     -1,180.4
==================================== ========== ========== ============

The worst path now starts at the skid register's valid bit. It reaches the
load request port register through the issue logic (``issue`` is gated by
``skid_valid``) and its enable, and the issue cells lie between the notch
strip and the configuration registers. The path crosses five wires of 90
to 300 ps of slew, about 1.2 ns in all. The issue logic needs its cells
beside the port, or its enable registered, which is a further RTL change
and is not part of this build.

4 Clock tree
------------

.. code-block:: text

   [INFO FLW-0990] Strip south: 1383 clock sinks, root at (145.0, 25.0) um.
   [INFO FLW-0990] Strip west: 428 clock sinks, root at (5.0, 150.0) um.
   [INFO FLW-0990] Strip notch: 129 clock sinks, root at (330.0, 230.0) um.
   [INFO FLW-0970] Port registers at slow: 2698, from -40.7 to 69.3 ps about the mean 708.7 ps.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

   setup WNS slow   -468.8 ps        (fourth placement -1021.8 ps)
   setup TNS slow   -100907.7 ps     (fourth placement -194 ns)
   hold WNS fast    -11.2 ps         (fourth placement -98.3 ps)
   hold TNS fast    -33.6 ps
   hold buffers     6880
   cells            41334
   SLVT cells       7.4%

The port registers now lie within 69.3 ps of the mean at SS (83.0 ps in
the fourth placement, 158 ps in the third build), still past sign-off's
45.45 ps. The hold repair took 61 minutes, most of it on one endpoint
(``u_ingress.head_desc[7]``, -39.1 ps during the repair), on which it
spent several thousand iterations without gain, and it stopped with
RSZ-0064. After the stage's detailed placement the fast corner misses
hold by 11.2 ps on a few endpoints.

5 Global route
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2480303        449515           18.12%             0 /  5 / 903
   M4             2100525        453135           21.57%             6 /  1 / 1833
   M6             1390867        284745           20.47%             6 /  0 / 5299
   Total         13598468       2437522           17.92%            14 / 17 / 9578

   setup WNS slow   -760.7 ps        (fourth placement -1293.9 ps)
   setup TNS slow   -233329.2 ps
   hold WNS fast    -39.2 ps         (fourth placement -110.2 ps)
   hold TNS fast    -634.2 ps

The overflow (9,578, against 7,859 for the fourth placement and 25,699
for the second build) lies where the fourth placement's did: horizontal
in the west strip beside ``u_slice1`` and in the channel where ``u_xor``
meets ``u_slice1``, vertical in the southwest corner and along the flush
FIFO in the south strip under ``u_slice2`` and ``u_slice3``:

.. image:: grt_fifth_build_congestion.png
   :width: 60%

The worst setup path runs from ``u_load_port.skid_valid`` through the
issue logic to the skid register's enable (``skid_addr[36]``), the loop
of section 3.

6 Detailed route
----------------

The detailed route ran its three passes (``DETAILED_ROUTE_END_ITERATION``
of 2) on the partitions' hand-off abstracts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50184.
   [INFO DRT-0199]   Number of violations = 29183.
   [INFO DRT-0199]   Number of violations = 26813.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1394    141   2413     67   1355     75    875     21   1011     22    129
   eolKeepOut           0   2490      0   2747      0   3774      0   2052      0    480      0    165

The second build stopped after two passes at 45,503 markers. Of the
report's 25,105 boxes, 22,305 lie in the south strip, and 19,403 of those
between x 250 and 350 um, under the east half of ``u_slice2`` and the west
edge of ``u_slice3``, where the flush FIFO and the flush arbiter's output
stage sit and where the global route's vertical overflow ran. The west
strip beside ``u_slice1`` holds 1,101 and the area over ``u_slice1`` 1,489.
The flush FIFO's lanes need more room in x (a wider stride, or the FIFO
split under both slices) before the top can route clean.

7 Sign-off run 3
----------------

The final stage ended at -1,029.3 ps of setup at SS and -38.9 ps of hold
at FF (TNS -1.63 ns), with 41,874 cells of the top's own (7,356 um2):

.. image:: fifth_build_final.png
   :width: 50%

The whole sign-off run was made on the fifth build's final database, GDS
and netlist, with the partitions' final views. Its lines, cut to the first
figures:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 62 s
   FAIL  crossings    11 of 12 items passed, 96 s
           fail pending/*: nothing fails under the pending row ece_top:crossings: remove the row
   PASS  equiv        6 of 6 items passed, 159 s
   OPEN  electrical   0 of 19 items passed, 364 s
           fail slew/func/SS: 1499 pins over; worst reset_branch_9/B 4.1 ns (at most 0.32), reset_branch_1/B 4.016 ns (at most 0.32)
   OPEN  slack        26 of 45 items passed, 367 s
           fail setup/func/SS: -1.0293 ns (at least 0), u_load_port.skid_valid$_SDFF_PN0_/QN to u_load_port.skid_addr[36]$_DFFE_PP_/D; 2032 of 17096 endpoints miss, by 339.3 ns in all
           fail output_setup/func/SS: -0.24882 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to cpl_valid; 21 of 411 endpoints miss, by 2.931 ns in all
           fail hold/func/FF: -0.038878 ns (at least 0), u_slice1/bist_fail[0] to u_csr.u_bist.bist_fail[8]$_SDFFE_PP0P_/D; 172 of 17087 endpoints miss, by 1.619 ns in all
   OPEN  macros       9 of 11 items passed, 499 s
           fail lef/ece_xor: 1 differences from the LEF that the layout was made with: the obstructions on M6
   PASS  power        4 of 4 items passed, 602 s
   PASS  gatesim      22 of 22 items passed, 603 s
   PASS  mutants      2 of 2 items passed, 711 s
   FAIL  ir           2 of 3 items passed, 865 s
           fail pending/*: nothing fails under the pending row ece_top:ir: remove the row
   OPEN  lvs          6 of 7 items passed, 1190 s
           fail shorts: 678 shorts: VDD to VSS to _00002_ to _00024_, _07532_ to ing_old[80], ...
   OPEN  routing      4 of 41 items passed, 1236 s
   OPEN  clocks       15 of 24 items passed, 1933 s
           fail port_skew/func/SS/clk: 0.094672 ns (at most 0.04545), u_load_port.port_data[26]$_DFF_P_/CLK at 0.6305, mean 0.7252; 488 of 1931 port registers over
           fail slew/func/TT: 182.49 ps (at most 60), u_core_reset_sync.stage2$_DFF_P_/CLK; 46 of 7539 pins over
   PASS  sdc          30 of 30 items passed, 1936 s
   OPEN  drc          3 of 21 items passed, 2535 s
           fail rule/M4.S.2: 1252 of 'Min. horizontal spacing between M4 : 40nm' at (282.18, 29.05) in ece_top, ...
           fail rule/M5.S.2: 658 of 'Min. vertical spacing between M5 : 40nm' at (280.52, 27.45) in ece_top, ...
           fail rule/M4.AUX.3: 392 of 'M4 may not bend' at (277.93, 23.76) in ece_top, ...
   OPEN  levels       0 of 2 items passed, 0 s
           fail ece_slice: build/signoff/ece_slice/report.json says PASS, but changed since: rtl/ece_load_port.sv
   SIGNOFF FAIL ece_top (not signed off): 19 passed; failed: crossings, ir; open: macros, routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The crossings and IR checks fail only on their pending rows, which are
removed: the paired synchronizer stages answer run 2's crossing miss, and
the new grid reads 1.45% on VDD and 1.77% on VSS, worst now in the west
strip (x 16, y 107 um), against 2.64% and 3.14% in run 2. The structure,
equivalence and parasitics checks, open or failing in run 2, pass.

The hand-off abstracts taken before the detailed route did not clear the
macros miss. The swap is logged (``FLW-0999``, 5 instances), and the cause
of the difference that sign-off still reads is not yet found.

The worst setup path is the skid register's valid bit through the issue
logic, as in section 3. The output miss is ``cpl_valid`` behind the core
reset synchronizer (-248.8 ps, against -730.1 ps in run 2). The slew
misses lead at the reset branches' inputs, which the branch script of the
placement stage leaves to the later repairs, and the shorts and router
markers lie mostly along the flush FIFO (section 6).

============================ ============== ==============
Check                        Run 2          Run 3
============================ ============== ==============
setup at SS                  -585.7 ps      -1,029.3 ps
output setup at SS           -730.1 ps      -248.8 ps
hold at FF                   -57.6 ps       -38.9 ps
port skew at SS              89.0 ps        94.7 ps
slew, pins over at SS        1,439          1,499
static drop VDD / VSS        2.64% / 3.14%  1.45% / 1.77%
router markers               45,503         26,813
LVS shorts                   943            678
KLayout deck items failing   22 of 25       18 of 21
============================ ============== ==============

8 Own scripts
-------------

On the fifth build's final netlists, with both partitions' final
netlists:

================================ ===============================================
Script                           Result
================================ ===============================================
scan shift run                   30 passed: all 24 chains shift clean, top
                                 chains 1884/1885/1884/1885
four-state run                   326 core cycles, 0 unknown control outputs
gate-level BIST count            5,126 cycles, 33 macros pass (38 passed)
SLVT share                       7.3% of 41,874 cells
floorplan check (final)          PASS, keep-out included
flat timing                      1 of 9 cases passed: func setup -1,029.3 ps
                                 at SS, func hold -49.3 ps at FF, scan_shift
                                 hold -572.3 ps at SS and -394.5 ps at FF
                                 (124,295 cells)
================================ ===============================================

Flat timing's first attempt started before the final stage had written
its corner SPEF files and failed all nine cases on the missing files. It
was run again once they were written. Its worst hold path crosses the
``u_slice1`` boundary (the BIST fail output into ``u_csr.u_bist``), which
sign-off, through the slice's timing view, reads at -38.9 ps, and its worst
setup path crossing a boundary is the schedule address into ``u_xor``
(-684.3 ps).

The floorplan check's keep-out miss of the second build (six nets with
wire in the controller's quarter) does not recur, and its pending row is
removed.

9 Open
------

- Setup: the load request issue loop (``skid_valid`` to the skid and port
  registers' enables) needs its cells beside the port, or a register in
  it, which is an RTL change. The flush FIFO's read pointer (221
  endpoints) and the descriptor registers (177) follow it.
- Routing, LVS and DRC: the south strip along the flush FIFO holds 89% of
  the router's boxes. Its lanes need more room before the top routes
  clean, and the ECO round stays left out until then.
- Slew at the reset branches' inputs, hold at the BIST fail inputs from
  ``u_slice1`` (-38.9 ps at FF), the macros miss and the port skew.
- The port registers stand up to 94.7 ps from the mean at SS in sign-off
  (69.3 ps in the tree stage's estimate), and the core reset
  synchronizer's clock pin has 182.5 ps of slew at TT.
- Levels: both partitions' sign-off runs predate the load request skid
  register, which lies in the top's own RTL, so run 3 reads them as changed
  since. Each partition needs a whole run again on the current RTL.
- The hold repair of the clock tree stage spent 61 minutes on one
  endpoint. A limit on its passes was not tried.
