.. ============================================================================
.. freeze.rst
.. RTL freeze: commit, sizes and outline
.. ============================================================================

RTL freeze
==========

The RTL is frozen at commit 412e632. Its last two changes came from the
layout runs: the March engine registers its memory-access outputs (the
slice's worst routed path ran through its data decode), and the XOR
partition's input register no longer sits behind a clock gate enabled
straight from its port (the gate's enable missed the port budget). After
freeze an RTL change needs a reason from a report, a review or a failing
test. Eight such changes have been made. Commit 2a6a9af loads the flush
arbiter's capture register every cycle, because its clock gate's enable
missed its gating check by 207 ps after the top's clock tree
(``ece_top/cts.rst``), and the top's figures below are from after it. The
load port's request register then gained a skid register, so that
``ld_req_ready`` reaches only the registers at the load pins: the fourth
placement of the top failed 106 endpoints by up to 926 ps on paths from
that input into the issue logic in the south strip
(``ece_top/third_pass.rst``). The port's protocol and request order are
unchanged. In the fifth build the skid register's valid bit, which held
issue back, formed a loop through the issue logic to the skid and port
registers' enables, and sign-off run 3 failed it by 1,029.3 ps
(``ece_top/fifth_build.rst``). Commit c9297c8 therefore issues each load
request against one of two credits, one for each place in the port and
skid registers, through an issue register of its own, and the credit
returns one cycle after the request leaves the port. The same commit gives
the load port copies of EPOCH and the base registers, whose paths from the
register file failed by up to 454 ps and 500 ps. Both registers change only
while the engine is disabled and idle, which the register file enforces
(interface, section 6.8). The measured cost of a miss rose from 250 to 256
cycles. In the sixth placement the outstanding request list and the merge
credits lay beside the merge entries in the south strip's west end, and
``ld_valid`` reached ``ready_q`` through them at -400.7 ps
(``ece_top/sixth_build.rst``). Commit f797a91 writes the list from the
issue register, matches load beats against a count of its own, and leaves
issue a count that learns of each retire one cycle late, so that the list
can stand by the load pins with no path to the issue logic. At the
seventh build's global route the core reset's synchronous fanout, one net
from the synchronizer across the L, failed by 414.6 ps at the register
file (``ece_top/sixth_build.rst``). Commit 56905d2 gives each core unit a
reset branch register of its own, one edge after the synchronizer, so the
top's units leave reset on the same edge as the partitions, which register
``rst_n`` once inside. The ports now follow ``rst_n`` three edges after it
changes instead of two (interface, section 6.11), and the testbench's reset
model follows. The same commit selects ``in_new`` on ``issue_beat``, which
settles before ``issue_merge``. The measured cost of a miss is 248 cycles
with it, against 256. The reset now ends one cycle later, which shifts the
bench's traffic, but the cause of the difference was not examined. The
eighth build's routed paths were then listed by distance, and every signal
that crossed more than about 200 um with logic on its wire was given a
register at each end (``ece_top/ninth_build.rst``, section 2): the
slices' read outputs at the flush arbiter, a registered port stage with
skid entries at the flush and load request pins, a schedule write stage
beside ``u_xor``, port ready and valid outputs straight from registers,
the hold stage's merge take and completion reservation registered, and
nine kept copies of the spare select. The flush FIFO grew to 9 entries and
the merge buffer to 3. The measured cost of a miss is 282 cycles with it.
A review of that change (design review, section 3) found the merge take
loop across the L and a flush credit loop of 13 cycles against 9 credits.
Commits d930294 and edc2351 give the flush FIFO and the READ credits 13
entries, with a ``stream`` run that failed on 9 (a service window of 10
READs), and decide each merge beside the sequencer from a five-entry merge
queue, with the merge data kept by the load pins and brought to the XOR
inputs through registers three cycles behind the decision. A miss's 513
load beats are now taken in 517 cycles instead of 855, and the measured
cost of a miss is 324 cycles, since the service windows now fill with
READs. The eighth change follows two failing bench cases
(``ece_top/apb_core_reset.rst``): a write in flight across a short core
reset was performed after it, and a core reset changed the register
file's response under the APB side's capture. The register file now
declines requests until the APB side has returned a reset flag that it
raised after the reset, and its response changes only with the
acknowledge phase. Traffic and the measured figures are unchanged.

Coverage runs in CI from freeze (``signoff run --only coverage``: 795 of
795 lines and 291 of 292 branches with the request credits, the missed
branch being the test-mode bypass of the reset synchronizer).

The synthesized sizes of each level are given below, from the synthesis
reports of the builds recorded in ``ece_slice/freeze.rst``,
``ece_xor/freeze.rst`` and the top's final build.

============ ========== ================= ====================== =================
Level        Cells      Cell area (um2)   Macro area (um2)       Instances
============ ========== ================= ====================== =================
ece_slice    9,270      1,022.4           11,235.8 (8 macros)    4
ece_xor      22,892     3,067.9           1,556.1 (1 macro)      1
ece_top      24,651     3,632.4           partitions             1
Engine       84,623                       33 macros
============ ========== ================= ====================== =================

The outline that the utilization targets give is derived in the design
specification, section 11.3. Its figures are given below.

============ ======================== ============== ==================== ==============
Level        Core (um)                Utilization    Die (um)             Die area (um2)
============ ======================== ============== ==================== ==============
ece_slice    132.246 x 183.600        52.0%          132.786 x 184.140    24,451
ece_xor      86.400 x 121.770         45.9%          86.940 x 122.310     10,634
ece_top      L in a 493.668 x 475.200 box                                 175,943
============ ======================== ============== ==================== ==============

The channels between partitions are at most 12 um by the floorplan
settings, and the notch strip under ``u_slice0`` is 11.88 um. The outline
at freeze was 493.452 x 472.500 um. The first trial global route of the top
then found partition pins off the top's tracks, so the partition origins
were put on a 0.432 x 2.16 um grid (specification, section 11.3), which
grew the outline to the figures above, with channels of 11.934 and 11.988
um. The top's floorplan prints:

.. code-block:: text

   Outline: bounding box 493.668 x 475.200 um, notch corner at 246.834 237.600 um
   Placed u_slice0  ece_slice at  114.048  237.600 R0
   Placed u_slice1  ece_slice at   15.120   41.580 R0
   Placed u_slice2  ece_slice at  159.840   41.580 R0
   Placed u_slice3  ece_slice at  304.560   41.580 R0
   Placed u_xor     ece_xor   at   15.120  237.600 R0

The utilization figures count flops at the area of their scan twins, which
replace them after floorplan. Cells added later by the clock tree, hold and
timing repair raise the slice to 53.8% and the XOR partition to 50.5% in
their final databases.

Mutant survivors after freeze
-----------------------------

The mutant draws of the three sign-off configurations left twelve
survivors before freeze. The testbench now catches ten of them, with
coupling faults in the macro models, a ``march`` run and sharper ``evict``
and ``parity`` runs, each seen in a mutant run of its configuration. The
top's draw after the request credits left one more, bit 14 of slot 2's
stripe stuck at 0 in the directory compare. The design stays correct under
it, since the false miss only loads the stripe again after its flush, so
the ``rewrite`` run now gives every slot a stripe of nearly all ones and
requires that its next chunk hit without a load request. The mutant run of
the top's configuration then catches it. Three survivors remain, and all
are judged equivalent by reasoning, with no proof run. On the RTL of the
ninth build the top's draw leaves the same three (its mutants 90, 102 and
108, and 90, 100 and 106 on the RTL of the eighth change), and each invariant that the reasoning relies on is now a bound
assertion (``tb/ece_tb_asserts.sv``), seen firing on a copy of the RTL
broken at that invariant and run by ``tb/assert_cases.sh`` in ``make
signoff``. The sign-off bench may not reach inside the design, so the
mutant runs do not load the assertions and the survivors stay:

- ``u_flush_arbiter.version`` loaded every cycle (``flush_start`` stuck at
  1). The sequencer changes the flush stripe and version only in the cycle
  before ``flush_start``, and cannot change them again before the flush's
  record beat is accepted, so the register always holds the same value as
  the latch would. A core reset in between clears the arbiter's capture,
  FIFO and beat count, so nothing reads the value before the next start.
- The slice's write register gate always open (``test_enable`` stuck at 1).
  The write register is read only in the cycle after an UPDATE or READ has
  loaded it, so the mutant changes ``rd_data`` only while ``rd_valid`` is
  low, and the macros' data pins only while they are not written. The top
  configuration's draw sets the same mutant aside as changing idle pins.
  The specification does not promise that ``rd_data`` holds between reads.
- The XOR partition's ``in_valid_q`` without its reset (``reset_n`` stuck
  at 1), left by the top's draw with the reset branches. The register then
  loads ``in_valid`` on the first edge of a core reset, while the hold
  stage's output register still holds its last beat, so the partition may
  form one more delta and read the schedule SRAM. Nothing reads either
  before the next chunk's first beat: the slices take a delta only with
  the control bus, which the same reset clears, and the schedule word is
  read again at every first beat.
