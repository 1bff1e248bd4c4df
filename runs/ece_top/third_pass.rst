.. ============================================================================
.. third_pass.rst
.. Top's third build: reset branches, chain pairs and the notch box
.. ============================================================================

Top: third build, stopped at global route
=========================================

This record follows ``second_pass.rst``. It builds the top again from its
floorplan with the committed flow (12 threads), on the same frozen
partitions, and stops it at the global route, which overflowed three times
as much as the second build's. The routed database of ``second_pass.rst``
stays the top's best.

1 Changes
---------

Each change answers a finding of the second build or its sign-off run:

- The west strip's control box (sequencer, ingress control, merge pointers)
  and the core reset synchronizer's hold are taken out of
  ``flow/ece_top/bus_stages.tcl``. Only the load request box in the notch
  strip stays.
- Each port gate (``ing_ready``, ``cpl_valid``, ``ld_ready``, ``fl_valid``,
  ``ld_req_valid``) and each partition's ``rst_n`` pin gets its own copy of
  the core reset mux, with its inverter, placed beside it after global
  placement (``flow/ece_top/reset_branches.tcl``). In run 2 the
  synchronizer reached ``cpl_valid`` through 20 repeaters of the one repair
  tree of its 2,600 loads.
- The top's stitch puts each synchronizer's second stage straight after its
  first (``flow/ece_top/scan.tcl``), for the crossings miss of run 2. Its
  first form stopped the floorplan stage on its own check (``FLW-0996``),
  because a pair then opened chain 0; a chain that opens with a pair now
  starts with its first flop outside one.
- The detailed route takes the partitions' hand-off abstracts, with their
  M6 obstruction (``flow/scripts/top_detail_route.tcl``), for the macros
  miss of run 2. The global route keeps the copies without it.
- The scan shift run counts the top's buffered scan enable as the enable
  at the partitions' scan output gates (section 5).

2 Placement
-----------

.. code-block:: text

   [INFO FLW-0998] Gave 10 port gates and partition pins their own reset branch.

   setup WNS slow   -314.4 ps        (second build -434.0 ps)
   setup TNS slow   -255113.7 ps     (second build -76210.8 ps)
   hold WNS fast    -3.2 ps
   cells            34135
   utilization      48.6%

The reset branches took ``cpl_valid`` and the partitions' ``rst_n`` off the
list of worst paths, and the worst slack rose by 120 ps. Left free, the
sequencer (590 registers) went to the south strip's west end (median x 14,
y 32 um), beside the slices' control ports and the flush arbiter, while the
descriptor registers stayed beside their pins above ``u_xor`` (y 364 to
432 um). The failing paths, grouped by startpoint (placement parasitics,
SS):

==================================== ========== ========== ============
Startpoint                           Endpoints  Worst (ps) TNS (ps)
==================================== ========== ========== ============
``u_ingress.head_desc``              667        -290.0     -106,042
``u_core_reset_sync.stage2``         258        -314.4     -41,342
``u_flush_arbiter.read_pointer``     222        -277.6     -33,768
``u_ingress.spare_valid``            240        -231.4     -30,062
``ld_req_ready``                     71         -249.4     -11,701
``u_sequencer.alloc_valid``          55         -224.9     -9,581
==================================== ========== ========== ============

The descriptor's lookup and grant now cross 350 um of the west strip in
each direction, and they hold most of the negative slack. The reset
synchronizer's remaining misses are its loads inside the top.

3 Clock tree
------------

.. code-block:: text

   [INFO FLW-0990] Strip south: 985 clock sinks, root at (160.0, 15.0) um.
   [INFO FLW-0990] Strip west: 646 clock sinks, root at (5.0, 220.0) um.
   [INFO FLW-0990] Strip notch: 323 clock sinks, root at (315.0, 230.0) um.
   [INFO FLW-0970] Port registers at slow: 2716, from -31.0 to 158.0 ps about the mean 761.6 ps.

   setup WNS slow   -541.0 ps        (second build -484.2 ps)
   setup TNS slow   -600331.6 ps     (second build -192894.5 ps)
   hold WNS fast    -62.9 ps         (second build -10.4 ps)
   hold TNS fast    -6164.8 ps
   hold buffers     4492             (second build 6379)

Some load data port registers in the notch strip could be moved to no tap
within the port skew target and stand up to 158 ps after the mean (62 ps in
the second build). Their input hold misses lead the fast corner
(``ld_data[193]`` to ``u_load_port.port_data[193]``, -62.9 ps).

4 Global route
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2038062        607307           29.80%             7 /  0 / 12506
   M4             2100525        619436           29.49%            10 /  0 / 23699
   M6             1396978        382487           27.38%             8 /  0 / 35374
   Total         13606496       3188914           23.44%            28 /  9 / 79062

   setup WNS slow   -848.6 ps
   hold WNS fast    -116.8 ps

The demand is 27% above the second build's (2,512,198) and the overflow
three times as large. It lies over ``u_slice3`` and in the notch strip
under the load request box (x 345 to 470 um), horizontal over the slice,
where the top has no horizontal layer, and vertical in the strip:

.. image:: grt_third_pass_congestion.png
   :width: 60%

The box's registers now take their operands from the sequencer at the
south strip's west end, 400 um away, and their nets turn east over the
slice. In the second build the same box left a smaller column there, and
the first build, without any box, overflowed only along the flush FIFO
(7,646). The detailed route was stopped in its first pass, and no
sign-off run was made on this build.

5 Scan shift run on the routed second build
-------------------------------------------

The scan shift run of ``second_pass.rst`` traced each partition chain to
its last flop and stopped at the partition's scan output gate, whose enable
is a net of the top's scan enable tree, not the ``scan_en`` port. With
nets behind buffers and inverter pairs counted as the enable, the run on
that build's routed top netlist and both partitions' final netlists passes
every chain:

.. code-block:: text

   24 chains, 17401 of 17401 scan flops on them, shift clock on clk, pclk
   chain  length  latches  inverts  compared  mismatches  result
       0    1873        1      yes      1892           0  pass
       4     588        0       no      3177           0  pass
       8     472        0       no      3293           0  pass
   30 passed, 0 failed

The scan test netlist (``tests/cases/scan/two_chains.v``) now ends one
chain in such a gate; the earlier script fails it (2 passed, 1 failed).

6 Fourth placement
------------------

The fourth placement takes the load request box out as well, so that no
control register is held, and moves the descriptor, handshake and
completion pins (101) from above ``u_xor`` to the west edge of the
southwest quadrant (y 20 to 202.5 um), by the sequencer; the data pins stay
beside ``u_xor`` (``flow/ece_top/pins.tcl``). It runs through the global
route only.

.. code-block:: text

   setup WNS slow   -926.1 ps        (third build -314.4 ps)
   setup TNS slow   -34784.6 ps      (third build -255113.7 ps)
   hold WNS fast    -2.6 ps
   cells            31657
   utilization      48.4%

==================================== ========== ========== ============
Startpoint                           Endpoints  Worst (ps) TNS (ps)
==================================== ========== ========== ============
``ld_req_ready``                     106        -926.1     -28,523
``u_ingress.head_desc``              73         -64.3      -1,667
``u_flush_arbiter.read_pointer``     42         -49.5      -1,158
``u_load_port.port_tag``             14         -317.6     -824
``u_core_reset_sync.stage2``         3          -112.5     -245
==================================== ========== ========== ============

The descriptor's paths fell from 667 failing endpoints to 73, and the reset
synchronizer's from 258 to 3. One path group holds 82% of what remains:
``ld_req_ready`` enters the load port's issue logic
(``rtl/ece_load_port.sv``), whose ``request_advance`` enables the request
address and tag registers at the notch edge and the queue and outstanding
registers, which without the box stand in the south strip under
``u_slice3``, 200 um below the pin. The input keeps 909 - 365 - 27 =
517 ps for that, and the path needs about 1.4 ns. The box was the flow's
answer to this path, and it broke the global route; the RTL's answer is a
request register that takes ``ld_req_ready`` alone, so that the issue logic
sees only registered state.

A scratch global route of each build's global placement (3 threads, five
iterations, no clock tree) compares the two placements before the tree:

================ ========== ==========
Placement        Demand     Overflow
================ ========== ==========
third build      3,002,979  48,461
fourth build     2,062,106  6,003
================ ========== ==========

The tree stage of the fourth placement:

.. code-block:: text

   [INFO FLW-0990] Strip south: 1451 clock sinks, root at (135.0, 25.0) um.
   [INFO FLW-0990] Strip west: 365 clock sinks, root at (5.0, 165.0) um.
   [INFO FLW-0990] Strip notch: 89 clock sinks, root at (335.0, 230.0) um.
   [INFO FLW-0970] Port registers at slow: 2716, from -31.1 to 83.0 ps about the mean 715.8 ps.

   setup WNS slow   -1021.8 ps       (third build -541.0 ps)
   setup TNS slow   -194162.7 ps     (third build -600331.6 ps)
   hold WNS fast    -98.3 ps         (third build -62.9 ps)
   hold TNS fast    -139.0 ps        (third build -6164.8 ps)
   hold buffers     6840

The worst setup path is still ``ld_req_ready`` to the request address
register, and the two hold misses at FF are paths from ``ld_req_ready`` and
``cpl_ready`` into their ports' registers.

The global route of the fourth placement:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2100525        454389           21.63%             4 /  0 / 1396
   M6             1396978        283587           20.30%             4 /  1 / 3703
   Total         13606576       2430865           17.87%             9 / 17 / 7859

   setup WNS slow   -1293.9 ps
   setup TNS slow   -328906.3 ps
   hold WNS fast    -110.2 ps
   hold TNS fast    -3960.2 ps

The overflow is a tenth of the third build's and a third of the second's,
close to the first build's (7,646). What remains lies in the west strip
beside ``u_slice1``, where the ingress control pins now stand, in the
southwest corner, and in the known line along the flush FIFO:

.. image:: grt_fourth_placement_congestion.png
   :width: 60%

The worst setup paths are still those from ``ld_req_ready``. The RTL change
that the placement called for followed (``runs/freeze.rst``): a skid
register behind the load request register, so that ``ld_req_ready`` reaches
only the port and skid registers and the issue logic waits on the skid
register alone. The testbench (15 of 15 runs), coverage (772 of 772 lines,
287 of 288 branches), the mutant draw and the four-state run pass with it.
The fourth placement's figures above are from before that change, and no
build has been made with it yet.

7 Open
------

- The crossings and macros fixes are in the flow but were not judged by a
  sign-off run, since no build reached routing after them.
- The next build takes the skid register and the fourth placement's flow
  through routing and sign-off. Its global route still overflows in the
  west strip beside ``u_slice1`` and along the flush FIFO.
- The notch strip's port registers stood up to 158 ps (third build) and
  83 ps (fourth) after the mean arrival at SS, against the 45.45 ps port
  skew limit.
