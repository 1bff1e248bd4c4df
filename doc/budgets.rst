.. ============================================================================
.. budgets.rst
.. Partition and top budgets with measured figures
.. ============================================================================

=======================================
Cividale-ECE budgets
=======================================

1 Port budgets
==============

Cividale-ECE is signed off in two levels. The top ``ece_top`` holds its own
logic and five instances of two hardened partitions, ``ece_xor`` (``u_xor``)
and ``ece_slice`` (``u_slice0`` to ``u_slice3``). Each level is checked
alone against budgets at its boundary, and the budgets below are what each
level may assume of the other. The core clock period is 909 ps and the APB
period 10 ns.

1.1 Partition ports
-------------------

Every partition port is registered inside the partition. A partition keeps
at most 30% of the period from an input pin to its first register and from
its last register to an output pin, and the top's wire between two
partitions gets at least the remaining 40% (design specification, section
13.1). The partition budgets are given below in picoseconds.

================================================ ============ =====================================================
Path                                             Budget       Derivation
================================================ ============ =====================================================
partition input, pin to first register           272.7 ps     30% of 909 ps
partition output, last register to pin           272.7 ps     30% of 909 ps
partition path after the setup uncertainty       245.7 ps     272.7 ps less 27 ps
top wire between two partitions                  363.6 ps     the remaining 40%
external delay at every partition data port      636.3 ps     70% of 909 ps, minimum 0
================================================ ============ =====================================================

The external delay is set in the slice's sign-off configuration and in the
XOR partition's sign-off configuration, as 70% of the period on the input
and output of every port, counted from the mean clock arrival at the
partition's registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF
load. A path from a top register to a partition input therefore has 636.3
ps until the partition pin, and a path from a partition output to a top
register has the same from the pin. The partition's own check charges the
27 ps uncertainty inside its share, so a flat path through two partitions
has 27 ps more than its budgets need. Hold at partition ports is not
budgeted and is closed on the flat design (section 6).

1.2 Top ports
-------------

The top's port budgets are the external delays of the engine's interfaces,
against ``clk`` or ``pclk`` (design specification, section 13.1, and
interface specification, section 1.1). They are set in the top's sign-off
limits, each with a minimum of 0, a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF
load, in the ``func`` and ``bist`` modes.

============ ========= ================== ================== ==========================
Prefix       Clock     External delay     Inside the top     Inside, after uncertainty
============ ========= ================== ================== ==========================
``ing_``     ``clk``   410 ps             499 ps             472 ps
``cpl_``     ``clk``   410 ps             499 ps             472 ps
``ld_``      ``clk``   365 ps             544 ps             517 ps
``fl_``      ``clk``   365 ps             544 ps             517 ps
``apb_``     ``pclk``  4.5 ns             5.5 ns             5.473 ns
============ ========= ================== ================== ==========================

The top's sign-off configuration adds two budgets of its own beside these.
The scan pins get 227 ps in the ``func`` and ``bist`` modes, where they
only wire through to the partitions, and every pin gets 4.0 ns in the
``scan_shift`` mode, where the tester drives them at 100 MHz.

1.3 Measured port slack
-----------------------

The worst port slacks of each partition's last whole sign-off run are
given below, at SS in the ``func`` mode for setup and at FF for hold. The
slice's run is the sign-off run on the register change RTL, which passed,
and the XOR partition's is its sign-off run 8, which is open on three
misses (Top: ninth build, load port in the north margin, section 6). Each
partition is signed off once, so its figures hold for every instance of
it.

=============== ======================== ======================================== ===========
Level           Check                    Worst port path                          Slack
=============== ======================== ======================================== ===========
``ece_slice``   input setup, SS          ``delta[152]`` to ``delta_q[152]``       +10.5 ps
``ece_slice``   output setup, SS         ``write_data[242]`` to ``rd_data[242]``  +34.2 ps
``ece_slice``   input hold, FF           ``ctl_beat[6]`` to ``op_beat[6]``        +13.2 ps
``ece_slice``   output hold, FF          ``write_data[25]`` to ``rd_data[25]``    +51.5 ps
``ece_xor``     input setup, SS          ``in_old[33]`` to ``in_old_q[33]``       +5.7 ps
``ece_xor``     output setup, SS         ``delta0[47]`` register to its pin       +7.0 ps
``ece_xor``     input hold, FF           ``in_new[8]`` to ``in_new_q[8]``         -8.9 ps
``ece_xor``     output hold, FF          ``delta0[184]`` register to its pin      +29.3 ps
=============== ======================== ======================================== ===========

Both partitions hold their setup budgets on every port. The XOR
partition's input hold miss (34 of 4,984 endpoints) stands in the pending
list, because its input registers are clocked up to 35 ps after the mean
arrival at FF.

The top's worst slacks by interface in its sign-off run 5 (Top: eighth
build, reset branches, section 8) are given below, at SS in the ``func``
mode. Each figure is the worst endpoint slack among the endpoints whose
worst path starts or ends at a port of that interface.

======== === =========== ======================================================== ==========
Prefix   Way Setup, SS   Worst setup path                                         Hold, FF
======== === =========== ======================================================== ==========
``ing_`` in  -132.8 ps   ``ing_old[226]`` to ``u_ingress.head_old[226]``          -51.0 ps
``ing_`` out +144.9 ps   reset branch register to ``ing_ready``                   +122.9 ps
``cpl_`` in  -110.1 ps   ``cpl_ready`` to ``u_completion.released_count[0]``      -1.5 ps
``cpl_`` out -11.4 ps    ``u_completion.read_pointer[1]`` to ``cpl_data[15]``     +91.7 ps
``ld_``  in  -142.5 ps   ``ld_req_ready`` to ``u_load_port.ld_req_addr[37]``      +18.0 ps
``ld_``  out -116.6 ps   reset branch register to ``ld_ready``                    +37.1 ps
``fl_``  in  -211.2 ps   ``fl_ready`` to an enable of the flush port's clock gate not listed
``fl_``  out +56.1 ps    ``u_flush_arbiter.valid_q`` to ``fl_valid``              +17.6 ps
``apb_`` in  +4,931.4 ps ``apb_enable`` to ``u_csr.u_apb.request_addr[5]``        +41.5 ps
``apb_`` out +5,076.5 ps ``u_apb_reset_sync.stage2`` to ``apb_slverr``            +49.3 ps
======== === =========== ======================================================== ==========

The hold column gives the worst hold of the same ports at FF, which may
lie on another path. No endpoint has its worst hold path at FF from
``fl_ready``, so that entry is not listed. The worst input hold is
``ing_valid`` into ``u_ingress.beat_count[5]``, and 123 endpoints miss hold
at FF. Every core interface misses its setup budget in run 5, so the top's
port budgets did not hold in the eighth build. Run 5 times the partitions
by their Liberty views, so its figures at partition pins are estimates,
and flat timing gives those paths (section 6).

2 Clock insertion
=================

Each partition has its own clock tree from its ``clk`` pin. The insertion
delays of the partitions' slow views set the targets of the top's
partition feeds (design specification, section 2.5).

============== ======================== ===========================
Partition      Insertion delay, SS      Insertion delay, FF
============== ======================== ===========================
``ece_slice``  273 ps                   188 ps
``ece_xor``    284 ps                   198 ps
============== ======================== ===========================

The top feeds each partition's ``clk`` pin by a line of repeaters of its
own from the ``clk`` pin, padded with delay cells so that the pin's
arrival at SS is the top's mean register arrival less the partition's
insertion delay. Where a line is slower than that, the top's registers'
root is delayed instead. The partition's registers then arrive with the
top's registers. The partition budgets count from that mean register
arrival (section 1.1), so the partition's insertion delay lies outside its
share. The pads are set at SS only.

The partitions' mean register arrivals from their clock pins in their
last whole runs (section 1.3) are given below, beside the top's mean
register arrival in sign-off run 5.

============== ================ ================ ================ ================================
Level          Mean arrival,    Mean arrival,    Port register    Run
               SS               FF               skew, SS
============== ================ ================ ================ ================================
``ece_slice``  290.0 ps         173.6 ps         24.6 ps          register change RTL sign-off
``ece_xor``    282.6 ps         171.0 ps         46.8 ps          sign-off run 8
``ece_top``    742.0 ps         476.6 ps         91.1 ps          eighth build, sign-off run 5
============== ================ ================ ================ ================================

The port register skew is checked against 45.45 ps. The XOR partition
misses it by 1.4 ps at its ``bist_fail`` output register, and the top by
45.6 ps at 164 of 1,935 port registers (``u_completion.entry_tag[3][11]``).
The feeds use the views' insertion delays. The slice's mean arrival at SS
is 17 ps later than its view's 273 ps, and the XOR partition's 1.4 ps
earlier than its view's 284 ps.

With the top's mean of 742.0 ps, the feed targets at SS are 469.0 ps for
each slice and 458.0 ps for ``u_xor``. The partition pin arrivals of the
eighth build were not recorded. The last recorded arrivals are those of
the tree stage in Top clock tree: gating checks against an early clock,
section "Track grid, port registers and delay cells", on the RTL freeze
build, given below.

============== ================= ================= =============
Instance       Pin arrival, SS   Target, SS        Delay cells
============== ================= ================= =============
``u_slice0``   454.3 ps          445.1 ps          7
``u_slice1``   432.8 ps          445.1 ps          8
``u_slice2``   443.9 ps          445.1 ps          12
``u_slice3``   438.3 ps          445.1 ps          12
``u_xor``      439.6 ps          434.4 ps          1
============== ================= ================= =============

These arrivals rest on placement parasitics and are estimates. Pin
arrivals at FF were not measured. In the eighth build's flat timing
(section 6) the partition registers at the ends of the worst boundary
setup paths are clocked between 616.2 and 832.9 ps at SS, with 5% OCV,
against the top's mean of 742.0 ps.

3 Static IR drop
================

The requirement's 3% static IR-drop limit is shared out between the
levels, because their drops add (design specification, section 12). Each
partition holds 0.5% in its sign-off limits and the top holds 2.5% in the
top's sign-off limits.

================= ============ ============
Level             Share        At 0.63 V
================= ============ ============
each partition    0.5%         3.15 mV
top               2.5%         15.75 mV
total             3.0%         18.9 mV
================= ============ ============

The measured drops of each level's last whole run are given below. A
partition's check takes ideal supplies at its M6 power pins, and the top's
check takes the supply bumps as sources (integration notes, section 6).
The macro power in every figure comes from the macros' typical-only
Liberty, so the drops are estimates.

=============== ============ ============ ================================================ ===============================
Level           VDD          VSS          Worst place                                      Run
=============== ============ ============ ================================================ ===============================
``ece_slice``   0.396%       0.374%       clock source of macro ``u_mem_b0_d1_h1``         register change RTL sign-off
``ece_xor``     0.212%       0.272%       register clock buffers                           sign-off run 8
``ece_top``     1.82%        2.03%        partition drive buffers by ``u_xor``'s south     eighth build, sign-off run 5
                                          edge (x 54 um, y 235 um)
=============== ============ ============ ================================================ ===============================

Every level meets its share. Added along one supply path, the worst sums
are 2.22% on VDD and 2.41% on VSS for a slice under the top, and 2.03% and
2.30% for the XOR partition, within the 3% limit.

4 Area and utilization
======================

Each partition's core follows at RTL freeze from its macro area, its
synthesized cell area with every flop counted as its scan twin, and its
utilization target, 52% for the slice and 46% for the XOR partition
(design specification, section 11.3). The die adds one row height around
the core. The outline at freeze and the die area goal of each partition's
sign-off limits are given below.

============ ============== ================== ==================== ============= ============
Level        Utilization    Core (um)          Die (um)             Die area      Goal
             target                                                 (um2)         (um2)
============ ============== ================== ==================== ============= ============
slice        52%            132.246 x 183.600  132.786 x 184.140    24,451        at most 24,452
XOR          46%            86.400 x 121.770   86.940 x 122.310     10,634        at most 10,634
============ ============== ================== ==================== ============= ============

The top's outline is an L around the DDR5 controller's quarter, and it
follows from the partitions' dies. At RTL freeze the L stood in a 493.668
x 475.200 um box with 175,943 um2, after the partition origins were put
on the 0.432 x 2.16 um grid (RTL freeze). The west strip then widened from
about 15 um to 19 um, which gives the current box of 501.444 x 475.200 um.
Its L covers 178,715 um2, of which the five partitions take 108,438 um2
(design specification, section 11.3).

The figures of each level's last whole run are given below.

============ ================ ============= ============ ============ ============== ================================
Level        Die area (um2)   Cell area     Macro area   Cells        Utilization    Run
                              (um2)         (um2)
============ ================ ============= ============ ============ ============== ================================
slice        24,451.2         1,825.8       11,235.8     13,348       54.2%          register change RTL sign-off
XOR          10,633.6         3,760.6       1,556.1      28,996       50.9%          sign-off run 8
top          238,286.2 box    7,386.2       108,438.5    41,179       49.1%          eighth build, sign-off run 5
============ ================ ============= ============ ============ ============== ================================

Both partitions meet their die area goals in these runs. Their utilization
rises above the targets because the clock tree, the hold buffers and the
timing repair add cells after the outline is fixed. The top's macro area
is the five partitions' dies, and its utilization is reported against the
core of the whole bounding box, controller's quarter included. The top's
utilization within the L was not measured.

5 Routing
=========

Over a partition the top routes only on M7, which runs vertically, so the
buses run vertically over partitions or horizontally in the top's own
strips (design specification, section 11.5). Each region's tracks are
counted across the region before the supply straps and the router's
reserve of 15 to 25% of each layer. A region is planned at no more than
about 70% of its tracks.

The routing budget and the measured load of each region are summarized
below from the table of design specification, section 11.5, with the
ninth placement added from Top: ninth build, load port in the north
margin, section 5. Each figure counts the nets that cross the region's
middle in a global route. The trial placement and the ninth placement are
global routes of placed databases before the clock tree, so their figures
are estimates.

======================= ================== ============= ============== =============== ===============
Region                  Tracks             Estimate      Eighth build   Trial           Ninth
                                                                        placement       placement
======================= ================== ============= ============== =============== ===============
M7 over ``u_slice1``    2,074              about 1,050   727 (35%)      654 (32%)       665 (32%)
M7 over ``u_slice2``    2,074              about 560     461 (22%)      323 (16%)       not measured
channel under the       M2 329, M4 247,    about 530     M4 188 (76%),  M4 192 (78%),   M4 175 (71%),
northwest row (12 um)   M6 185                           M6 139 (75%)   M6 136 (74%)    M6 142 (77%)
west strip beside       M3 528, M5 396,    about 250     M5 307 (78%),  M5 140 (35%),   M3 218 (41%),
``u_slice1`` (19 um)    M7 297                           M7 219 (74%)   M7 79 (27%)     M5 182 (46%),
                                                                                        M7 85 (29%)
west strip beside       M3 528, M5 396,    about 300     M3 277 (52%)   M3 238 (45%)    not measured
``u_xor``               M7 297
south strip (40 um)     M2 1,155, M4 866,  about 1,100   M4 591 (68%)   M4 379 (44%)    M4 367 (42%),
                        M6 649                                                          M6 248 (38%)
margin north of the     M2 1,484, M4       about 350     none           M2 145, M4 55,  M2 486 (33%),
northwest row           1,113, M6 835                                   M6 14           M4 154 (14%),
                                                                                        M6 64 (8%)
notch vertical edge     M4 and M6          316 pins      none           316 pins        316 pins
notch horizontal edge   M5 and M7          299 pins      615 pins       299 pins        299 pins
======================= ================== ============= ============== =============== ===============

The ninth placement's figures are taken at y = 80 um in the west strip, at
x = 100 um in the south strip, at x = 110 um in the channel and at x = 200
um in the margin. In the eighth build the west strip beside ``u_slice1``
and the channel under the northwest row stood above the 70% plan, and its
global route overflowed by 10,671 (Top: eighth build, reset branches,
section 4). The ninth placement brings the west strip under the plan. Its
global route overflows by 7,098 (M4 2,136, M6 4,962), nearly all of it in
the channel under the northwest row between x = 50 and 200 um, which stays
above the plan, because ``delta0`` must run east along it to
``u_slice0``'s south edge. Detailed-route usage by region was not
measured.

6 Flat timing across the boundaries
===================================

Flat timing was run on the eighth routed top with both partitions' final
netlists and each level's extracted parasitics, 123,600 cells in all (Top:
eighth build, reset branches, section 9). It passed 1 of its 9 cases. The
worst paths across each partition boundary in the ``func`` mode are given
below, with the clock arrivals at their launching and capturing registers
and the partition's own slack on the same port in its last whole run
(section 1.3).

============ === ======== ========= ======== ======== ========= ============================================================
Instance     Way Check    Slack     Launch   Capture  Partition Path
                                    clock    clock    slack
============ === ======== ========= ======== ======== ========= ============================================================
``u_xor``    in  setup    -421.4 ps 809.9 ps 682.1 ps +44.1 ps  ``u_csr.u_regs.sched_valid`` to ``cfg_valid_q``
``u_xor``    out setup    -12.4 ps  791.9 ps 665.8 ps +54.7 ps  ``u_mbist.done`` to ``u_csr.u_bist.done_sample[0]``
``u_slice0`` in  setup    -76.1 ps  781.1 ps 731.8 ps +24.3 ps  ``scan_in[9]`` to ``g_row[4].bits[104]``
``u_slice0`` out setup    -378.7 ps 832.9 ps 629.8 ps +72.3 ps  ``rd_valid`` to ``u_flush_arbiter.beats_read[9]``
``u_slice1`` in  setup    +112.3 ps 848.4 ps 633.4 ps +10.5 ps  ``u_delta1_stage.q[180]`` to ``delta_q[180]``
``u_slice1`` out setup    -71.1 ps  744.0 ps 634.0 ps +72.3 ps  ``rd_valid`` to ``u_flush_arbiter.capture_data[149]``
``u_slice2`` in  setup    +102.0 ps 838.1 ps 616.2 ps +10.5 ps  ``u_delta2_stage.q[178]`` to ``delta_q[178]``
``u_slice2`` out setup    +52.9 ps  723.7 ps 640.5 ps +72.3 ps  ``rd_valid`` to ``u_flush_arbiter.capture_data[195]``
``u_slice3`` in  setup    -74.3 ps  792.7 ps 641.3 ps +24.4 ps  ``g_control[3].pipe_valid[2]`` to ``op_valid``
``u_slice3`` out setup    +1.8 ps   736.6 ps 622.9 ps +72.3 ps  ``rd_valid`` to ``u_flush_arbiter.capture_data[8]``
``u_xor``    out hold, SS -21.3 ps  673.8 ps 852.1 ps +73.1 ps  ``delta1[105]`` to ``u_delta1_stage.q[105]``
``u_slice1`` out hold, FF -28.1 ps  409.5 ps 511.4 ps +78.2 ps  ``u_mbist.done`` to ``u_csr.u_bist.done_sample[2]``
``u_slice2`` out hold, FF -21.1 ps  403.0 ps 481.5 ps +51.5 ps  ``write_data[231]`` to ``u_flush_arbiter.capture_data[231]``
============ === ======== ========= ======== ======== ========= ============================================================

Setup is at SS, and each hold path is at the corner named. The partition
slack is the partition's worst at that corner on that port group, for a
slice's ``delta`` inputs +10.5 ps at ``delta[152]``. The slices' figures
come from one partition run, which holds for all four instances.

Every setup path crosses one partition's 30% share and the top's 70% share
on the other side of the pin. The partition's share held on every port in
its own sign-off, so each setup miss lies in the top's share and in the
clock offset between the two registers. The offsets reach 127.8 ps on
``u_xor``'s schedule write and 203.1 ps on ``u_slice0``'s read valid,
against a plan that clocks the partitions' registers with the top's mean.
The budgets held as follows:

- ``u_xor`` input, -421.4 ps. The top's share did not hold. The schedule
  write valid is driven by one ``INVx1`` into a 75 fF wire, with a 1.232
  ns slew, on a path of about 305 um, and the partition's register is
  clocked 127.8 ps before the top's. The ninth build adds a schedule write stage beside ``u_xor``.
- ``u_slice0`` output, -378.7 ps, and ``u_slice1`` output, -71.1 ps. The
  top's share did not hold. The read valid reaches the flush arbiter's
  beat count through repeaters and logic with no register between. The
  ninth build registers the slices' read outputs at the arbiter.
- ``u_slice3`` input, -74.3 ps. The top's share did not hold on slice 3's
  control stage, with a clock offset of 151.4 ps.
- ``u_slice0`` input, -76.1 ps. The top's scan budget of 227 ps in
  ``func`` and the wire to ``u_slice0`` did not hold together. The path is
  used only in shift, where it has 10 ns.
- ``u_xor`` output, -12.4 ps. The top's share did not hold on the BIST
  done bit.
- ``u_slice1`` and ``u_slice2`` inputs and the ``u_slice2`` and
  ``u_slice3`` outputs held their budgets, with +112.3, +102.0, +52.9 and
  +1.8 ps.
- The hold paths are not budgeted, and flat timing is their check. The
  ``delta1`` output into its top stage misses by 21.3 ps at SS and 10.7 ps
  at FF, and the slices' BIST done and read data outputs by up to 28.1 ps
  at FF, because the partition registers launch early against the top's
  capturing registers. The ingress registers into ``u_xor``'s inputs miss
  by 1.4 ps at FF.

The top wire between two partitions was not measured apart from the
registers at its ends, and the split of each flat path between the top's
share and the partition's share was not measured.
