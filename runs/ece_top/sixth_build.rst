.. ============================================================================
.. sixth_build.rst
.. Top's sixth and seventh builds: request credits, chains by clock net
.. ============================================================================

Top: sixth and seventh builds
=============================

This record follows ``fifth_build.rst``. The sixth build is made from
synthesis with the RTL and flow of commit cf050b4 (the detailed route with
the script of commit ed01266), the seventh from commit f797a91, both on 12
threads and on the same partition builds.

1 Changes
---------

Each change answers a finding of the fifth build or of sign-off run 3:

- Load requests are issued against two credits, one for each place in the
  port and skid registers, through an issue register of their own, and
  the load port keeps copies of EPOCH and the base registers
  (``rtl/ece_load_port.sv``, ``freeze.rst``). Run 3's worst path was the
  loop from the skid register's valid bit through the issue logic to the
  skid and port registers' enables (-1,029.3 ps).
- Each XOR delta pin drives a BUFx6f set just outside the partition's edge
  (``flow/ece_top/partition_nets.tcl``). The partition's outputs are sized
  for its own 5 fF load, and 689 delta stage inputs were over the slew
  limit in run 3 (0.32 to 0.76 ns).
- The design repair after the tree runs with ``test_mode`` free as well as
  ``scan_en`` (``flow/scripts/top_post_cts.tcl``). The reset branches'
  bypass input is constant in the functional mode, so no repair saw it,
  and it reached 4.1 ns of slew in run 3.
- The top's chains take the flops of one clock net at a time within each
  5 um band (``flow/ece_top/scan.tcl``). Of the fifth build's 6,880 hold
  buffers, 4,687 sat on shift paths (their last load a scan input), 1,706
  of them on the flush FIFO's entries among its lanes (x 250 to 360 um, y
  under 32 um), where the router's markers concentrated. Ordered by x alone, the chains changed
  clock net at 3,233 of 7,534 links on the fifth placement, and at 340 when
  grouped, for 19% more chain wire (13.8 to 16.4 mm).
- The detailed route completes the global route's partition masters with
  the obstructions of the hand-off abstracts, in place of reading those
  abstracts as a second library (``flow/scripts/top_detail_route.tcl``).
  The fifth build's final database held two masters of each partition,
  and run 3's macros check compared the one without the M6 obstruction.

2 Partition sign-off runs
-------------------------

Both partitions' whole sign-off runs were made again on the RTL of commit
c9297c8, since run 3 had read them as changed since by the skid register.
Their layouts are those of ``ece_slice/freeze.rst`` and
``ece_xor/freeze.rst``.

.. code-block:: text

   SIGNOFF PASS ece_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN ece_xor (not signed off): 24 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's figures were recorded (``--record``): the miss cost is 256
cycles, against 250 before the request credits. The XOR partition's three
misses are those of its fourth run: hold -8.9 ps at FF at the ``in_new``
input registers, 36 pins over the slew limit at FF on one net (373 ps),
and port skew 46.8 ps at ``u_mbist.fail``. RTL commit f797a91 came after
both runs, so they stand for the sixth build only.

3 Placement
-----------

The sixth placement against the fifth, at SS with placement parasitics:

=========================== ============ ============ ============
Figure                      Fifth        Sixth        Seventh
=========================== ============ ============ ============
setup WNS                   -376.1 ps    -400.7 ps    -198.9 ps
setup TNS                   -65,673 ps   -29,752 ps   -99,014 ps
hold WNS at FF              -2.6 ps      -4.0 ps      -1.9 ps
cells                       32,128       32,937       33,102
cell area                   5,936.8 um2  6,055.2 um2  6,105.2 um2
SLVT share                  6.9%         5.4%         3.8%
top chains                  1884/1885    1912/1913    1913/1915
=========================== ============ ============ ============

The skid loop is gone, and the sixth build's total slack fell by more than
half. Its worst path now runs from ``ld_valid`` to ``ready_q``:

.. code-block:: text

   365.0 v input external delay
   391.1 v input920/Y (BUFx6f_ASAP7_75t_SL)
   427.7 v _39078_/Y (AND3x4_ASAP7_75t_SL)
   722.3 v wire33376/Y (BUFx16f_ASAP7_75t_SL)
   807.5 v _39079_/Y (MAJx2_ASAP7_75t_SL)
   884.5 v _39082_/Y (OR3x4_ASAP7_75t_SL)
   1189.5 v wire32334/Y (BUFx16f_ASAP7_75t_SL)
   1257.4 ^ u_load_port.ready_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_SL)
   -400.7   slack (VIOLATED)

The credit logic (``_39079_`` to ``_39082_``) stood at x 98, y 37 um, and
the outstanding request list, the merge credits and ``pop_q`` at x 1 to 50
um in the south strip, beside the merge entries, while ``ready_q`` and the
load pins are at x 392, y 237 um. Placement drew the list to the entries,
whose slot, kind and beat registers it feeds. Commit f797a91 writes the
list from the issue register with a count of its own and holds it, with
the credits, ``pop_q`` and the epoch copy, beside ``ld_ready``
(``freeze.rst``). That is the seventh build.

The seventh placement gains 202 ps of WNS, but its total slack is worse.
Its worst paths run from the load port's ``merge_read`` to the XOR
partition's ``in_new`` input registers in the west strip. The select
``issue_merge`` passes six gate levels in the hold stage and then a chain
of 30 repeaters, each driving two loads, along the 256 registers, about
450 ps in all. That select needs a register near the input registers, or
a buffer tree, before the top can close.

4 Tree
------

The sixth build's tree stage, against the fifth's:

=============================== ============== ==============
Figure                          Fifth          Sixth
=============================== ============== ==============
hold endpoints before repair    7,543          6,294
hold buffers after the stage    6,880          5,661
hold repair time                61 min         12 min
hold WNS at FF after the stage  -11.2 ps       -1.1 ps
slew misses after the repair    1,075          289
setup WNS at SS                 -468.8 ps      -448.4 ps
setup TNS at SS                 -100,908 ps    -147,100 ps
cells                           41,334         40,904
=============================== ============== ==============

With the chains grouped by clock net, the hold repair found 1,249 fewer
failing endpoints, the stage ended with 1,219 fewer hold buffers, and the
repair ended within 1.1 ps of its margin in a fifth of the time instead of
stalling on one endpoint. Shift paths still take 3,300 of the 5,661
hold buffers (counted on the global route database, against 4,687 of
6,880). The gate copies and the tree's leaf clusters, which are formed
after the stitch, may split the chains' runs again; that was not examined.
The repair after the
tree, with ``test_mode`` free, left 289 slew misses against 1,075. The
setup repair that precedes the hold repair took 74 minutes for 300 moves
and gained nothing after its first ten (-421.4 to -360.8 ps). The worst
paths after the tree are ``ld_valid`` to ``port_valid`` and ``ready_q``
(-448.4 ps, section 3) and the ingress descriptor through the hold stage's
grant to the ``in_new`` registers (-343.0 ps).

5 Global route
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2480303        430442           17.35%             0 /  3 / 375
   M4             2100525        437688           20.84%             4 /  0 / 1173
   M6             1390867        278675           20.04%             7 /  0 / 6706
   Total         13597730       2348237           17.27%            13 /  7 / 8628

   setup WNS slow   -583.8 ps        (fifth build -760.7 ps)
   setup TNS slow   -231390.9 ps     (fifth build -233329.2 ps)
   hold WNS fast    -42.3 ps         (fifth build -39.2 ps)

The overflow falls from 9,578 to 8,628, and the band of vertical overflow
along the flush FIFO in the south strip is gone. What remains lies in the
west strip beside ``u_slice1`` (horizontal, M6), in the southwest corner
(vertical) and in the channel where ``u_xor`` meets ``u_slice1``:

.. image:: grt_sixth_build_congestion.png
   :width: 60%

6 Sixth build's detailed route
------------------------------

The detailed route ran its three passes on the sixth build's global route,
with the partition masters completed in place:

.. code-block:: text

   [INFO FLW-0999] Added 2 hand-off obstructions to the partition masters.
   [INFO DRT-0199]   Number of violations = 36194.
   [INFO DRT-0199]   Number of violations = 12622.
   [INFO DRT-0199]   Number of violations = 8847.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    366     16    485     15    358      7    115     22   1281      4     89
   eolKeepOut           0   1113      0    631      0    902      0    545      0    206      0     12

The passes end at 8,847 markers against the fifth build's 26,813. Of the
report's 8,847 boxes, 5,339 lie in the south strip, 3,821 of them between
x 250 and 350 um (19,403 in the fifth build), 947 in the west strip beside
``u_slice1`` and 2,348 over ``u_slice1``, most of those near its west
edge (1,889 in the square from x 0 to 50 and y 50 to 100 um). M6 shorts
(1,281) now lead. All but 30 lie over ``u_slice1`` between x 19 and 33 um,
on delta bus nets (``u_delta1_stage.d`` and the like) that turn on M6
inside the slice's south edge, against its M6 obstruction (404), the top's
supply straps (383) and each other (494). The global route, which reads
the partition copies and the top's own M6 obstruction, led them there.

7 Sixth build's final database
------------------------------

The final stage wrote the sixth build's database and GDS, and its checks
passed (``CHECKS PASSED after final``, top chains 1912/1913/1912/1913). Its
report, on the stage's extracted parasitics:

.. code-block:: text

   cells            41419
   hold buffers     5661
   cell area        7341.5 um2
   setup WNS slow   -799.1 ps
   setup TNS slow   -313174.6 ps
   hold WNS fast    -42.7 ps
   hold TNS fast    -1889.8 ps

The fifth build's final stage read -1,029.3 ps and -38.9 ps. The worst
path is the load port's ``ld_valid`` to ``ready_q`` of section 3, which the
seventh build's RTL answers.

.. image:: sixth_build_final.png
   :width: 50%

The partition masters are one per partition, each with the hand-off
abstract's 12 obstructions. Sign-off's macros check alone was run on it:

.. code-block:: text

   FAIL  macros       11 of 12 items passed, 143 s
           fail pending/*: nothing fails under the pending row ece_top:macros: remove the row

Every comparison passes, and the pending row for macros is removed. The
electrical and slack checks were then run on it as well, nothing else:

.. code-block:: text

   OPEN  electrical   0 of 19 items passed, 175 s
           fail slew/func/SS: 1225 pins over; worst _22577_/Y 1.145 ns (at most 0.32), _35339_/A1 1.062 ns (at most 0.32)
           fail slew/func/TT: 646 pins over; worst u_delta2_stage.q[63]$_DFF_P_/D 0.8108 ns (at most 0.32), ...
   OPEN  slack        30 of 45 items passed, 176 s
           fail setup/func/SS: -0.79914 ns (at least 0), ld_valid to u_load_port.ready_q$_SDFF_PN0_/D; 2309 of 17318 endpoints miss, by 312.7 ns in all
           fail output_setup/func/SS: -0.12501 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to ld_req_valid; 10 of 411 endpoints miss
           fail hold/func/FF: -0.042729 ns (at least 0), g_control[0].pipe_op[0][5]$_DFF_P_/QN to u_slice0/ctl_beat[5]; 166 of 17309 endpoints miss
           fail hold/scan_shift/SS: -0.62262 ns (at least 0), u_csr.u_apb.request_wdata[30]$_DFFE_PP_/QN to u_csr.u_regs.access_wdata[30]$_DFFE_PP_/D; 46 of 17306 endpoints miss

============================ ============== ==============
Check                        Run 3 (fifth)  Sixth build
============================ ============== ==============
setup at SS                  -1,029.3 ps    -799.1 ps
setup endpoints missing      2,032          2,309
output setup at SS           -248.8 ps      -125.0 ps
hold at FF                   -38.9 ps       -42.7 ps
slew, pins over at SS        1,499          1,225
worst slew at SS             4.1 ns         1.145 ns
capacitance, pins over       10             10
============================ ============== ==============

The reset branches' bypass input no longer leads the slew list. The delta
stage inputs still reach 0.79 to 0.81 ns at TT and FF behind the new edge
drivers, so the drivers did not cure them; their routes, which turn inside
``u_slice1`` (section 6), were not examined further.

8 Seventh build's tree and global route
---------------------------------------

The seventh build ran through global route on the same flow:

=============================== ============== ==============
Figure                          Sixth          Seventh
=============================== ============== ==============
tree: setup WNS at SS           -448.4 ps      -247.1 ps
tree: setup TNS at SS           -147,100 ps    -176,689 ps
tree: hold WNS at FF            -1.1 ps        -18.2 ps
tree: hold buffers              5,661          5,301
tree: slew misses after repair  289            287
tree: stage time                about 2 h      32 min
global route: overflow          8,628          9,462
global route: setup WNS         -583.8 ps      -414.6 ps
global route: setup TNS         -231,391 ps    -316,004 ps
global route: hold WNS at FF    -42.3 ps       -34.2 ps
=============================== ============== ==============

The load port's match paths are gone from the worst list. At global route
the worst paths run from the core reset synchronizer to the register
file's base registers (-414.6 ps), through the reset mux, a chain of 19
repeaters across the L (about 1.1 ns), and the registers' reset gates. The
total is dominated by the hold stage's ``issue_merge`` select into the 256
``in_new`` registers (section 3) and by the reset's fanout. The overflow
lies where the sixth build's does, with a small addition in the notch
strip beside the load pins, where the outstanding list now stands:

.. image:: grt_seventh_build_congestion.png
   :width: 60%

9 Open
------

- The seventh build stops at global route here. Its detailed route,
  final stage and sign-off run 4, after both partitions' runs on its RTL,
  are recorded in ``seventh_build.rst``.
- The core reset's synchronous fanout needs a pipelined distribution of
  equal depth to every unit, and the ``issue_merge`` select a register or
  a buffer tree at the ``in_new`` registers, before the top can close
  setup. Both are RTL or flow changes not yet made.
- The tree stage's setup repair gains nothing on the top and took 74
  minutes in the sixth build (158 seconds in the seventh).
- No whole sign-off run was made on either build: on the sixth build only
  the macros, electrical and slack checks ran, so port skew, clock slew,
  DRC, LVS, routing and the rest are judged only by the flow's own reports
  here. The own scripts and flat timing were not run on the sixth build.
- The delta stage inputs' slew (0.8 ns) remains behind the edge drivers.
- The 1,281 M6 shorts over ``u_slice1`` (section 6) need the delta buses'
  turn kept out of the slice, in the global route or by a blockage.
- The XOR partition's three misses are unchanged.
