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
  buffers, most sat on shift paths, 1,706 of them on the flush FIFO's
  entries among its lanes (x 250 to 360 um, y under 32 um), where the
  router's markers concentrated. Ordered by x alone, the chains changed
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

4 Open
------

- The sixth build's tree, global route, route and final stages and the
  seventh build's tree and global route follow in this record as they
  finish; the setup repair of the tree stage gained nothing in 300 moves
  on the sixth build (-421.4 to -360.8 ps in its first ten moves, then
  flat).
- No sign-off run was made on either build.
- The XOR partition's three misses are unchanged.
