=======================================
Cividale-ECE design specification
=======================================

1 Design
========

Cividale-ECE is the Cauchy Reed-Solomon parity update engine of the
scale-out storage NIC. When a host rewrites a 4 KiB data chunk of an
erasure-coded stripe, the engine updates the stripe's four parity chunks in
an on-chip buffer and writes them back to DRAM when the stripe leaves the
buffer. A chunk is 128 beats of 32 bytes. Each beat brings the old and the
new data of the chunk, and the engine forms the delta (old XOR new). The
delta of parity ``p`` is the product of an 8 by 8 bit-matrix block with the
beat taken as eight 4-byte packets. The block depends on the code profile
(one of four), the data column (one of 16) and the parity (one of four).

The engine accepts one beat a cycle at 1.1 GHz, which is 281.6 Gb/s of
chunk data, while the stripes that it is sent are resident in the buffer.
The NIC holds two engines, one for each 200GbE port. This specification
covers one engine.

1.1 Hierarchy
-------------

The engine is built in two levels. The top level ``ece_top`` holds its own
logic and five instances of two hardened partitions, which are signed off
before the top. The module and instance names below are fixed, because the
sign-off limits use them.

========== ============= =========================== ====================================================================== ===================
Level      Module        Instances                   Contents                                                               Estimate
========== ============= =========================== ====================================================================== ===================
top        ``ece_top``   1                           APB registers, sequencer, load and flush arbiter, BIST controller,     11,000 cells
                                                     bus pipeline stages
XOR        ``ece_xor``   ``u_xor``                   delta, schedule SRAM, bit-matrix apply, schedule BIST                  23,000 cells, 1 macro
slice      ``ece_slice`` ``u_slice0`` to             two-bank parity buffer, read-modify-write, load merge, flush,          20,000 cells, 8 macros
                         ``u_slice3``                slice BIST                                                             each
========== ============= =========================== ====================================================================== ===================

Slice ``p`` holds parity ``p``. The engine holds about 114,000 cells and 33
SRAM macros. The cell counts are first estimates and are replaced by the
synthesized counts of the first synthesis runs of each level.

1.2 Data flow
-------------

A chunk enters on the ingress port with a 64-bit descriptor on its first
beat. The top's sequencer looks the stripe up in its buffer directory,
admits the chunk only if its version is the stripe's next expected version,
and emits one operation a cycle to each slice on a control bus. ``u_xor``
forms the delta and applies the four blocks of the chunk's schedule word,
then drives one 256-bit delta bus to each slice. Each slice adds its delta
into the buffered copy of its parity chunk. A stripe that is not resident is
given a free buffer slot at once, and its parity is loaded from DRAM and
merged into the slot by the same read-modify-write. A slot is written back
to DRAM through the flush port when it is evicted or drained. A completion
is returned for every chunk, in chunk order.

2 Clocks and resets
===================

2.1 Clocks
----------

Two clocks enter ``ece_top``. The partitions receive only ``clk``.

=========== =========== ======== =====================================================================
Clock       Frequency   Period   Use
=========== =========== ======== =====================================================================
``clk``     1.1 GHz     909 ps   core, all partitions, load and flush ports
``pclk``    100 MHz     10 ns    APB interface, asynchronous to ``clk``
=========== =========== ======== =====================================================================

``clk`` is the DDR5-4400 controller's half-rate clock, so the load and flush
ports are synchronous to the controller. The only crossings are the APB
register crossing and the reset synchronizers. In scan shift both clocks are
driven by the tester at 100 MHz.

2.2 Reset synchronization
-------------------------

Each clock domain has its own active-low reset pin, ``rst_n`` for the core
and ``presetn`` for APB. Each pin is sampled by a two-stage synchronizer in
its own domain, so both assertion and release take effect on that domain's
clock edges. The APB domain follows ``presetn`` two ``pclk`` edges after the
pin changes. The core synchronizer's output passes through one more
register in each core unit (a reset branch) and through the input register
of each partition, so the whole core domain follows ``rst_n`` three ``clk``
edges after the pin changes. The branches keep the reset's fanout inside
each unit, because one net across the outline cannot reach every register
within a cycle. Every flop that is reset uses a synchronous reset, and no
flop has an asynchronous reset. A domain is in reset while its reset
branches are asserted.

Every ready or valid output is forced low while its domain is in reset, so
no port transfers while the logic behind it is in reset. The outputs
concerned are ``ing_ready``, ``ld_ready``, ``fl_valid``, ``cpl_valid`` and
``ld_req_valid`` for the core and ``apb_ready`` for APB. Each of the core
outputs is driven straight from a register beside its pin, with no gate
after it. The register's next state is forced low while the synchronizer's
output is asserted, so the output falls on the same edge as the branches
and stays low until one edge after they release. With ``test_mode`` at 1
each synchronized reset follows its pin directly, so that scan controls it.

2.3 Core reset alone
--------------------

A core reset returns every core register to its reset value. The table
below gives what the engine keeps and what it loses.

============================================ ======================================================================
State                                        After a core reset
============================================ ======================================================================
Configuration registers                      reset values (ENABLE = 0, EPOCH = 0, bases 0, BIST results 0)
Buffer directory                             empty, every slot FREE
Buffered parity of open stripes              lost, software rebuilds the parity of every stripe that was open
Chunk in flight                              lost, gets no completion
Completions not yet accepted                 lost
Load requests outstanding                    forgotten, their beats are accepted and discarded when they arrive
Flush in progress                            cut after the last accepted beat, so only whole beats are written
Slice valid bits                             cleared
Schedule SRAM                                kept (only BIST overwrites it)
APB domain                                   untouched, core-side accesses complete with ``apb_slverr``
============================================ ======================================================================

After the reset ends, the ingress port drops beats until the next
``ing_first``, and no chunk is accepted until software sets ENABLE, which
it does after writing a new EPOCH (integration notes, section 5.2). The
load port accepts beats from the second cycle after the reset (section
2.2), and discards every beat whose tag is not expected (section 5.4).

A request that the APB side launched before it could see a core reset can
reach the register file after the reset branches release. The register
file therefore declines every request, with an error and without
performing it, from its branch's reset until an exchange of its reset flag
that began after the reset has come back. The flag rises two edges after
the branch asserts and crosses to ``pclk`` through a two-stage
synchronizer, the APB side copies it into a register, and that register
crosses back through a two-stage synchronizer on ``clk``. The return thus
comes at least two ``pclk`` edges after the flag was first seen, after
every request launched before then has arrived. The flag falls and
requests are performed again once the return has been seen and the reset
has ended, at most four ``pclk`` cycles after the reset asserts. A reset
held longer completes the exchange while it is held. An exchange still
open when a reset begins may already have been seen by the APB side, so it
is finished and its return let fall before the reset's own exchange
starts, which can add seven ``pclk`` cycles. While the APB side is in
reset it launches nothing, so an exchange started then counts as the
reset's own. Independently, the APB side refuses at once, with no request,
while its own synchronizer sees the core synchronizer's output asserted.
The response register changes only together with the acknowledge phase,
so a response that the APB side is taking stays stable through a core
reset.

2.4 APB reset alone
-------------------

An APB reset ends the APB access in flight and changes nothing else. The
configuration registers live in the core domain, so the engine's
configuration, its traffic and the schedule SRAM are untouched. A write that
was in flight may or may not have been performed. The first access after the
APB reset ends completes normally.

2.5 Clock distribution
----------------------

Each partition has its own clock tree from its ``clk`` pin. The macros'
clock pins are taken off the tree builder's net and hung on the register
tree through two buffers of their own, about 30 ps ahead of the registers'
mean arrival (section 13.2). Each partition's slow view gives the insertion
delay of its tree, which the top allows for.

The top's clock is built in three parts, so that neither its clock gates
nor the partitions are clocked early by the latency below them.

1. Each of the top's clock gates is copied, so that each copy sits among
   a cluster of at most 20 of its registers, all within 12 um of the
   cluster's center, and drives them directly.
2. The top's registers and the gate copies are grouped by region: the
   south strip, the west strip, the notch strip and the margin north of
   the northwest row. Each region gets a root buffer at its sinks'
   centroid and a tree of its own below it, with no insertion delay
   counted for the gate copies. Within each region, every group of
   registers that one cell clocks (a gate copy, or a tree buffer's own
   registers) is brought within 8 ps of the region's median group at SS:
   an early group gets delay cells ahead of it, and a late one moves to an
   earlier tree net within 40 um, through delay cells where that net is
   earlier still. Each root is fed from the ``clk`` pin by a
   line of repeaters along the rows, and the early roots are padded with
   delay cells until every region's mean register arrival at SS is within
   25 ps of the latest. A gate copy is therefore clocked about its own
   delay ahead of its registers, and its enable has the period less that
   delay. Where the tree builder moves a distant cluster of a
   region's sinks onto a copy of its root, the copy is fed from the
   region's line at the repeater nearest to it and padded to the rest of
   its region.
3. Each partition's ``clk`` pin is fed by a line of repeaters of its own,
   routed from the ``clk`` pin along the strips and channels, and padded with
   delay cells so that the pin's arrival at SS is the top's mean register
   arrival less the partition's insertion delay. Where a line is slower than
   that, the registers' root is delayed instead.

The table gives the insertion delays of the partitions' slow views, which
set the targets of the partition feeds.

============== ======================== ===========================
Partition      Insertion delay, SS      Insertion delay, FF
============== ======================== ===========================
``ece_slice``  273 ps                   188 ps
``ece_xor``    284 ps                   198 ps
============== ======================== ===========================

3 Modes
=======

Sign-off times three modes. Their names are fixed, because the limits use
them.

================ ========= ========= ==============================================================================
Mode             ``clk``   ``pclk``  Case analysis
================ ========= ========= ==============================================================================
``func``         909 ps    10 ns     ``scan_en`` = 0, ``test_mode`` = 0
``bist``         909 ps    10 ns     as ``func``, with the collars' BIST selects held at 1 on the BIST-active
                                     register outputs
``scan_shift``   10 ns     10 ns     ``scan_en`` = 1, ``test_mode`` = 1
================ ========= ========= ==============================================================================

The ``func`` mode times every functional memory path through its collar,
with no exception. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF. OCV is 5% on cells and nets and 10% on the SRAMs, whose Liberty is
typical only. Clock uncertainty is 27 ps for setup and 10 ps for hold.

4 Datapath and pipeline
=======================

4.1 Pipeline
------------

Cycle 0 is the cycle in which a beat is accepted on the ingress port. The
table below gives the register that each cycle ends in, for ``u_slice3``.

======= =========== ===========================================================================================
Cycle   Level       Register at the end of the cycle
======= =========== ===========================================================================================
0       top         ingress port register
1       top         hold stage (decode, directory lookup, grant, parity wait)
2       ``u_xor``   input register (data, first, pass, profile, column)
3       ``u_xor``   schedule SRAM read, addressed from the input register, and delta register (old XOR new)
4       ``u_xor``   word AND delta, XOR tree, output register (the SRAM output on a first beat, the held
                    word otherwise)
5, 6    top         far-bus stages on ``delta3`` and on slice 3's control
7       slice       delta input register, old parity register (read issued at the end of cycle 6)
8       slice       old parity XOR delta, write register
9       slice       SRAM write
======= =========== ===========================================================================================

The schedule word of a first beat is read from the registers that carry the
beat itself, so a wait in the hold stage never separates a beat from its
word. The word is held in ``u_xor`` for the rest of the chunk.

4.2 Ingress-to-write budget
---------------------------

The sequencer releases a chunk ``RELEASE_CYCLES`` = 11 cycles after the
acceptance of its last beat. Every granted beat must therefore reach its
parity write within 11 cycles, counting the cycle of acceptance, in every
slice. The number of top stages on the bus to each slice, and the resulting
count, are given below.

============== ============ ============== ================ =============== ================
Slice          Bus stages   Write cycle    Cycles to write  With a wait     Spare with wait
============== ============ ============== ================ =============== ================
``u_slice0``   0            7              8                9               2
``u_slice1``   1            8              9                10              1
``u_slice2``   1            8              9                10              1
``u_slice3``   2            9              10               11              0
============== ============ ============== ================ =============== ================

The far slice meets the count exactly when the beat takes the parity wait
of section 4.3. Note that no register can be added on that path, whether a
third bus stage, a collar register or a retiming stage, without raising
``RELEASE_CYCLES``. Once a chunk is granted, no later beat waits in the hold
stage except for one parity wait after a gap that the host left (section
5.2), so the count holds for every beat and for the last beat in
particular.

4.3 Operation stream and parity rule
------------------------------------

The hold stage emits at most one operation to each slice in each cycle. A
free-running cycle parity bit at the hold-stage output is cleared by the
core reset. An UPDATE or READ of beat ``b`` is emitted only in a cycle whose
parity equals ``b[0]``. A chunk is 128 beats long, so a chunk whose first
beat goes at parity 0 keeps every later beat aligned. A first beat that
reaches the hold stage at parity 1 waits one cycle there, with its data and
control together. The slice operations are listed below.

======= ========= ======================================================= ============================================
Code    Name      Effect in the slice                                     Issued to
======= ========= ======================================================= ============================================
1       UPDATE    XOR the slice's delta bus into the beat, set its valid  all four slices (ingress beat) or the named
                  bit                                                     slice (load merge)
2       READ      return the beat on ``rd_data``, zero where its valid    one slice (flush)
                  bit is clear
3       CLEAR     clear the slot's 128 valid bits                         all four slices
======= ========= ======================================================= ============================================

A load merge uses the ingress data path. The hold stage puts the load beat,
taken from its merge register (section 5.4), on ``in_new`` of ``u_xor`` with
``in_pass`` set, ``u_xor`` passes it
unchanged to all four delta buses, and only the slice named by the load tag
receives an UPDATE. A READ uses no data path, so a merge into slice ``p``
and a READ of slice ``q`` (``q`` not equal to ``p``) can share a cycle. A
CLEAR shares its cycle with nothing, and is emitted before any other
operation on its slot.

4.4 Slice read-modify-write
---------------------------

Each slice holds two banks, and bank ``b[0]`` holds the even or odd beats.
An operation that is at the slice's ports in cycle ``T`` reads its bank at
the end of ``T+1`` and writes it at the end of ``T+4``. Because of the
parity rule, each bank reads in every other cycle and writes in the cycles
between, in every slice and whatever its bus latency. A beat whose valid bit
is clear reads as zero, so a slot needs no zero fill before its first delta.

The parity rule keeps operations on one beat an even number of cycles
apart, so two of them can be two cycles apart. The later one would then read
the bank one cycle before the earlier one's write, so the slice forwards the
pending write. An operation at ``T`` on the slot and beat of an UPDATE at
``T-2`` takes that UPDATE's write register as its old parity. Operations
four or more cycles apart read the written bank.

4.5 Schedule writes
-------------------

The register file stands in the south strip by the APB pins, about 350 um
from the ``cfg_`` pins of ``u_xor``. A schedule write therefore crosses in a
register stage of its own beside ``u_xor``, whose outputs drive the
``cfg_`` pins directly, and reaches ``u_xor`` one core cycle after the
register file performs it. The write still precedes the rise of
``apb_ready``. A schedule write is accepted only while ENABLE is 0, and
ENABLE can be set only by a later access, which reaches the core domain
dozens of core cycles later, so no chunk is granted while an entry is being
written.

5 Sequencer
===========

5.1 Buffer directory
--------------------

The top's sequencer owns the buffer directory, with one entry a slot. An
entry holds the stripe number, the next expected version, the state (FREE,
record pending, resident, flushing), a dirty bit, the load and merge
progress of its five loads, the count of granted chunks not yet released,
and its grant age for eviction. A stripe occupies the same slot index in all
four slices.

5.2 Hold conditions
-------------------

A chunk's first beat waits in the hold stage, with ``ing_ready`` low behind
it, while any of the following holds:

1. ENABLE is 0, or a drain is running.
2. No completion entry is free. The four entries are reserved at the grant or
   drop decision and freed when the completion port accepts.
3. The stripe is resident and its slot is being flushed. The beat waits until
   the flush's record beat is accepted, and the stripe then proceeds as a
   miss.
4. The stripe misses and no clean free slot exists. The flush of a
   releasable slot is started (section 5.6).
5. The stripe misses, or its slot has just been allocated, and its version
   record has not returned.
6. A service window is open, or a merge already decided has not yet
   entered the operation register (section 6.1).
7. The cycle parity is wrong, because beat 0 goes at parity 0.

After the grant, no later beat of the chunk waits, except for one parity
wait when the host left a gap (``ing_valid`` low) in mid-chunk. Gaps are
legal. Beats of a granted chunk take priority over service work.

``ing_ready`` is low while the core is in reset, and while ENABLE is 0 and no
chunk is open. Beats that are not first beats and arrive with no chunk open
are accepted and dropped.

5.3 Grant, version and drop
---------------------------

On a hit, or on a miss whose record has returned, the chunk is granted when
its descriptor version equals the slot's next expected version. The
expected version is then incremented at once (modulo 65,536), and the slot
is marked dirty. A stripe's next version is admitted without waiting for
the previous chunk's release, because its writes trail the previous
chunk's by 128 cycles.

A chunk with any other version is dropped. Its 128 beats are accepted at
full rate, nothing reaches the slices, and it completes with error = 1. A
dropped chunk changes no parity and no version.

5.4 Miss, load and merge
------------------------

On a miss with a clean free slot ``s``, the sequencer allocates the entry
(stripe, record pending), emits a CLEAR of ``s``, and queues five load
requests in order: the version record, then parity 0, 1, 2 and 3. A slot is
clean free when it is FREE, or when it is resident, not dirty, with no load
outstanding and no unreleased chunk. When the record beat returns, the
slot's next expected version is taken from it and the grant decision of
section 5.3 applies. The chunk's deltas go into the slot at once, and the
loaded parity is merged later by the same read-modify-write, which is
correct because XOR commutes.

Load requests are issued in queue order, with at most eight outstanding. A
load beat is taken only when its tag equals the tag of the oldest
outstanding request of the current epoch. Any other beat is accepted and
discarded. Beat ``b`` of a parity chunk is merged into slice ``kind`` at
beat ``b``, in order. A request is retired after its last beat (one beat
for a record, 128 for a parity chunk). ``ld_ready`` is low only in reset
and the cycle after it, and once six beats are held, five in the merge
entries and one in the port register.

The merge entries hold the load data in the margin north of the northwest
row, beside the load pins and 500 to 630 um from the sequencer. The control
of each entry (slot, kind, beat, last beat, and the version of a record) is
copied into a merge queue of five entries beside the sequencer, which
decides the merges from that queue alone. A merge is decided three cycles
before it enters the operation register, and its data comes from the load
pins in those cycles through registers with no logic between them. The loop
of one entry is given below, for a load beat taken in cycle ``W`` and merged
as soon as it can be, in cycle ``D`` = ``W+2``.

============ ======================================================================
Edge         Event
============ ======================================================================
end of W-1   load beat accepted into the port register at the load pins
             (``u_load_port.port_data``)
end of W     load beat written into a merge entry (credit spent), note register
             at the load pins
end of W+1   merge queue entry beside the sequencer, merge read register reloads
end of D     merge decided on the queue's oldest entry, decision register, queue
             read pointer advances
end of D+1   take register at the load pins
end of D+2   credit back at the load port, merge read register moves to the next
             entry, merge register beside the XOR input registers loads
end of D+3   operation register (UPDATE of slice ``kind``), ``in_new`` with
             ``in_pass`` set
============ ======================================================================

A credit spent in ``W`` can be spent again in ``W+5``. The five entries
therefore take one load beat a cycle with ``ld_ready`` held high, since the
port's ready register sees one credit to spare. The queue beside the
sequencer is written a cycle after its entry and freed two cycles before
it, so it never holds more than the five entries. The merge read register
holds the oldest entry's data as it stood a cycle before and reloads after
every write and every take. It drives the run of about 400 um to the merge
register in the west strip, and the XOR input mux selects between that
register and the ingress head. A record beat is taken from the queue in the
same way but uses no slice cycle, and the sequencer takes its version from
the queue. The ``stream`` testbench run checks the rate on a miss whose
chunk is dropped, so that its merges have every slice cycle: ``ld_ready``
is low under an offered load beat in at most four of its cycles, one for
each beat that waits for the cycle parity.

A slot counts a parity load as merged when the load's last beat enters the
operation register, so no CLEAR of a reused slot can overtake a merge
already decided.

The load port issues a request from its issue register in the south strip
into a request port stage at the load pins. The stage holds the port
register, which drives ``ld_req_valid``, ``ld_req_addr`` and ``ld_req_tag``,
and two skid entries. Every issued request is written into a skid entry and
goes on to the port register in the same edge when no older request waits.
``ld_req_ready`` reaches only the port register and a credit register
beside it. Issue spends one of two credits for each request and gets it
back through that register and one in the south strip, so a credit returns
three cycles after its request is accepted. Requests then leave at up to
two in five cycles, which is far above the five requests of a miss.

5.5 Release and completion
--------------------------

``RELEASE_CYCLES`` = 11 cycles after the acceptance of a chunk's last beat,
the chunk is released. Its completion is pushed into its reserved entry
(error 0 when granted, 1 when dropped), and its slot may then be flushed.
Completions leave in chunk order, which is the order in which first beats
reach the hold stage. The grant or drop decision is registered at the hold
stage, and the completion port writes the reserved entry one cycle later.
The next reservation comes with the next chunk's first beat, at least 128
cycles on, and the release over 130 cycles on, so neither can meet the
entry before it is written.

5.6 Flush and eviction
----------------------

A slot is releasable when it is resident and dirty, all five of its loads
are merged, none of its chunks is unreleased, and it is not being flushed.
When no clean free slot remains, or while a drain runs, the sequencer
flushes the least recently granted releasable slot, one flush at a time.
Eviction therefore starts as soon as the last clean free slot is taken, so
that a miss normally finds one.

A flush issues 512 READs (parity 0 to 3, beats 0 to 127), and each beat is
sent on the flush port with its own address. The version record beat
follows with ``fl_last`` = 1 and the next expected version in its bits 15:0.
When the record beat is accepted, the slot becomes FREE. No flush starts
while a granted chunk of its stripe is unreleased. Flush data passes from
the slice through the flush arbiter of section 5.8 to the port register.
READs are issued only against free FIFO credits.

5.7 Drain
---------

A write of 1 to CTRL.DRAIN clears ENABLE and stops new grants. The open
chunk finishes, outstanding loads are merged, every dirty slot is flushed
and every clean slot is freed. DRAINING clears when every slot is FREE.
IDLE sets when, in addition, no beat is held or in the pipeline and every
completion has been accepted by the host. A first beat held at the hold
stage therefore keeps IDLE at 0 after DRAINING has cleared, and BIST stays
refused until the held chunk has been sent and completed.

5.8 Flush arbiter
-----------------

The flush arbiter stands in the south strip under ``u_slice2``. Each
slice's ``rd_valid`` and ``rd_data`` cross the outline to it and land in a
read bus register of their own, one for each slice, before any logic. The
four registers have the same latency, so beats stay in issue order and at
most one bus is valid in a cycle. The table below gives the arbiter's
stages, with ``R`` the cycle in which a slice's read data is at its port.

============ ======================================================================
Edge         Event
============ ======================================================================
end of R     read bus register of the slice
end of R+1   capture register (the valid bus, or the record beat)
end of R+2   flush FIFO entry
end of R+3   send register, when the port stage has a free place
end of R+4   port register, or a skid entry while the port register is held
during R+5   ``fl_valid``, ``fl_addr``, ``fl_last`` and ``fl_data`` at the pins
============ ======================================================================

The FIFO holds 13 beats. The sequencer starts with 13 credits, spends one
for each READ and gets one back in the cycle after a parity beat leaves the
FIFO, so READs in flight count against the FIFO. The record beat is
captured only after the 512th parity beat and only while a FIFO entry is
free, because no credit covers it.

The loop of one credit is given below for a READ of ``u_slice3`` decided in
hold-stage cycle ``h``. The control of ``u_slice0`` passes two stages fewer
and that of ``u_slice1`` and ``u_slice2`` one fewer. The credit return
crosses about 300 um from the arbiter to the sequencer and is registered at
both ends.

============ ======================================================================
Edge         Event
============ ======================================================================
end of h     operation register of the hold stage (credit spent)
end of h+3   last control stage (end of h+1 for ``u_slice0``)
end of h+4   slice control register
end of h+5   bank read issued
end of h+6   old parity register
end of h+7   write register, which drives ``rd_data`` with ``rd_valid``
end of h+8   read bus register
end of h+9   capture register
end of h+10  flush FIFO entry
end of h+11  beat leaves the FIFO to the send register, credit return register
end of h+12  credit register of the sequencer
============ ======================================================================

A credit can therefore be spent again 13 cycles after it was spent for
``u_slice3``, 12 for ``u_slice1`` and ``u_slice2`` and 11 for ``u_slice0``.
The 13 credits keep one READ a cycle to every slice, and the credit count
never reaches zero while the flush port accepts a beat a cycle.

The flush port stage stands at the flush pins, 250 um from the FIFO. It
holds the port register, which drives every ``fl_`` output, and three skid
entries. ``fl_ready`` reaches only this stage. The FIFO sends a beat to the
stage only against one of its four places, and a place comes back through
a register at the stage and one beside the FIFO, four cycles after its
beat was accepted. Four places therefore keep one beat a cycle while
``fl_ready`` stays high, and hold every beat in flight when it falls. A
slot becomes FREE four cycles after its record beat is accepted, because
the acceptance is registered at the stage and again beside the FIFO before
it reaches the sequencer.

6 Sharing of operation cycles
=============================

6.1 Service window
------------------

Load merges, flush READs and CLEARs are service work. They share each
slice's one operation a cycle with ingress beats, and an ingress beat
UPDATEs all four slices, so no service operation runs in a cycle that
carries a granted beat. Service work is pending when a load beat waits in
the merge queue, a started flush has a READ that the flush FIFO has credit
for, or a CLEAR waits.

When service work is pending and a new chunk's first beat is at the hold
stage, the hold stage keeps that beat for a service window of 64 cycles. A
first beat waits for the window whether its chunk is then granted or
dropped. The window ends earlier in the first cycle in which no
service operation can be issued. With no first beat waiting, service uses
every cycle. Beats of a dropped chunk use no slice cycle, so service runs
during them.

A merge is decided three cycles ahead of its operation (section 5.4), so it
is decided only where no ingress beat or CLEAR can take that later cycle.
No merge is decided while a granted chunk still has beats to issue, which
includes the gaps that the host leaves in it, while a CLEAR waits, or while
a first beat that could be granted waits outside a window or in the last
three cycles of its window. A grant and a CLEAR wait until every decided
merge has entered the operation register. READs are decided in their own
cycle and fill every cycle of a window, gaps included, that merges and
CLEARs leave free. A READ yields to a merge into the same slice. A window
that opens right after a chunk's last beat therefore carries at most 61
merges, in its cycles 3 to 63.

6.2 Cost of a miss
------------------

The figures below follow from the window and the operation counts. They
assume that the DDR5 controller returns load beats and accepts flush beats
at one a cycle.

=========================================================== ==================================================
Figure                                                      Value
=========================================================== ==================================================
full rate, every chunk hits, no service pending             281.6 Gb/s (256 bits a cycle at 1.1 GHz)
ingress share with service pending                          128 of every 192 cycles, 187.7 Gb/s
service share with ingress streaming                        64 of every 192 cycles, one third
load beats of one miss                                      513 (one record beat and 512 parity beats)
service cycles of one miss                                  513 (one CLEAR and 512 merges)
flush beats of one eviction                                 513 (512 parity beats and one record beat)
service cycles of one eviction                              0 to 512 READs beyond the merges, as READs pair
                                                            with merges into other slices
service cycles of a miss that causes an eviction            513 to 1,025 (466 ns to 932 ns at 909 ps)
service windows to serve it under streaming                 9 to 17 (at most 61 merges and 64 READs a window)
sustainable miss share under streaming                      one chunk in 9 (full pairing) to one in 17
every chunk a miss that evicts                              31.2 to 56.0 Gb/s, before DRAM latency, with the
                                                            three cycles of merges landing before each grant
=========================================================== ==================================================

A miss that must wait for an eviction holds its first beat until the whole
flush has been accepted, which is at least 513 cycles plus the flush
pipeline, and then for its record's round trip through the controller. The
first beat of a miss with a clean free slot waits for the record's round
trip, and the first cycle after the record's version is taken can grant it
if that cycle has cycle parity 0. When the controller sends the parity
beats right behind the record, they are pending merges by the next cycle,
so a beat that misses that cycle also waits a service window of up to 64
cycles (section 6.1). With the controller offering the record beat in the
cycle after it accepts the request, a miss with a clean free slot is
granted 10 or 75 cycles after its first beat, depending on the cycle
parity. Service uses every cycle during these waits, because
the ingress stream is stopped behind the held beat.

The flush credits cover the READ loop of section 5.8, so a window issues
one READ in each of its cycles. With hits streaming and no merge pending,
an eviction therefore takes eight windows of 64 READs, with one chunk of
128 beats between windows. Its first flush beat is a beat of parity 0 and
its last a beat of parity 3, two cycles further from the flush port, and
the record beat follows one cycle after the last parity beat. The flush
lasts 7 x 192 + 64 + 3 = 1,411 cycles from its first beat to its record
beat. The ``stream`` testbench run measures it (``stream_evict_cycles``) and
checks at least 64 flush beats in every full window, at most eight windows
and at most 1,411 cycles.

The merge rate depends on the controller resuming load beats as soon as
``ld_ready`` rises. The miss cost measured in the ``evict`` testbench run
replaces the figures of this section, and the sustained rate measured in
the ``workload`` run is reported against 281.6 Gb/s.

The testbench measures the cost of a miss at 324 cycles
(``bench_miss_cost_cycles`` in the sign-off record). In the ``evict`` run
four hit chunks behind the miss each wait a full 64-cycle window, because
READs fill every cycle of a window that merges leave free.

7 Ordering rules
================

The buffer is a write-back cache of parity chunks, and its ordering rules
are a main job of the engine. They are:

1. A stripe admits only its next expected version. An update with any other
   version is accepted at full rate, changes nothing and completes with an
   error.
2. A stripe that is not resident takes its next expected version from its
   version record in DRAM, loaded before its chunk is granted. A flush
   writes the record back after the stripe's four chunks.
3. A load of a stripe is issued only after every flush beat of the same
   stripe has been accepted on the flush port. The DDR5 controller serves a
   load after every flush beat that it accepted earlier to the same address.
4. Load data is taken only with the tag of the oldest outstanding request of
   the current epoch. Every other load beat is discarded.
5. Two operations on one slot beat that are two cycles apart are served by
   forwarding in the slice (section 4.4).
6. No slot is flushed before its chunks are released and its loads fully
   merged, and no slot is reused before its flush has been accepted.
7. A CLEAR of a slot precedes every other operation on that slot.

These rules are checked in two Murphi models run by ``make model`` with
rumur. The message model holds two stripes, one or two slots, two-beat
chunks, one slice, the DRAM contents, load tags with a two-valued epoch and
a core reset at any point. The pipeline model holds the directory, the slot
valid bits and the read-to-write window cycle by cycle, with the stalls and
the forwarding stated above. Both check the parity data (DRAM and buffer
equal the XOR of every admitted delta), version order, slot ownership and
deadlock. The runs below were made with 4 threads.

========================== ============ ========
Model run                  States       Time
========================== ============ ========
messages, one slot         660,112      6 s
messages, two slots        10,352,560   204 s
pipeline, one slot         129,308      13 s
pipeline, two slots        2,425,590    62 s
========================== ============ ========

The models found four faults in the rules as first written. Each is now a
rule of this specification and a check in the testbench.

8. A slot is clean free only when every one of its loads has been merged
   into the slices. Counting a load as done when its request retires let a
   dropped stripe's last beats, still in the merge buffer, land in the next
   stripe's slot.
9. A drain ends when every slot is FREE, no load, merge or flush is
   outstanding and no granted chunk is open or unreleased. A first beat held
   at the hold stage does not count, so that a drain started behind it
   ends. IDLE stays 0 while the beat is held. No slot is allocated while
   ENABLE is 0 or a drain runs.
10. A slot's load requests are issued only after its CLEAR has left the
    hold stage, so that no merge reaches the slot ahead of its CLEAR.
11. The record beat of a flush is pushed only after the last READ's data is
    in the flush FIFO, and READs in flight count against the FIFO's credit.

The models also settled three points. An EPOCH value may be used again only
after the controller has returned every request issued under it, so EPOCH
and the base registers are writable only while ENABLE is 0 and IDLE is 1.
The service window sets latency and throughput only, since the pipeline
model is free of deadlock with no window. The flush victim is never the
stripe whose first beat is held at the hold stage while another slot is
releasable.

Both models use one slice, two stripes, two-beat chunks of one-bit beats,
at most one nonzero delta, and versions and epochs modulo 2. The message
model leaves out timing, the parity rule, APB, BIST and the schedule. The
pipeline model leaves out resets, drain, ENABLE, tags and completions, and
counts time at the slice's control ports without the top's bus stages.

8 Memories and buffer slots
===========================

The engine holds 33 macros of the ASAP7 platform, each behind a wrapper that
contains its BIST collar.

===================== ======= ============== ============== ===================================================
Macro                 Count   Where          Size (um)      Organization
===================== ======= ============== ============== ===================================================
``fakeram_256x128``   32      8 a slice      16.72 x 84.0   two banks, each two macros wide (256 bits) by two
                                                            deep (512 words)
``fakeram7_64x256``   1       ``u_xor``      33.25 x 46.8   schedule, address {profile, column}, four 64-bit
                                                            blocks a word
===================== ======= ============== ============== ===================================================

A bank word address is {slot, beat[6:1]}. The macro's depth select is
``slot[2]`` and the address inside the macro is {``slot[1:0]``,
``beat[6:1]``}. Macro ``k`` of a slice is 4 x bank + 2 x depth + half, where
half 0 holds bits 127:0. The read data of a macro is registered inside it
and appears 218 ps after the clock edge. Its pins are all on its left edge,
on M4.

``NUM_SLOTS`` sets the number of open stripes. It is 8, and 4 to 8 is
accepted after trial synthesis. Slot indexes are three bits wide at every
value, and slots at or above ``NUM_SLOTS`` are never addressed. The macros
stay eight a slice at every value, and at ``NUM_SLOTS`` = 4 the depth-1
macros are unused but still tested by BIST. The buffer holds 8 slots x 4
parities x 4 KiB = 128 KiB, which is exactly the capacity of the 32 bank
macros. Each slice keeps one valid bit a beat for each slot, 1,024 flops at
8 slots, so the slot count moves the slice's size most. Fewer slots mean
fewer open stripes, not less throughput.

9 Memory BIST
=============

A BIST run is started over APB while the engine is idle (STATUS.IDLE = 1,
ENABLE = 0). The top's BIST controller pulses start to a BIST engine in each
of the five partition instances, counts core cycles, and collects five done
bits and 33 fail bits, one a macro. Each partition engine runs March C- on
all of its macros in parallel through the collars at 1.1 GHz. The elements
are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0),
which is 10N operations, and the run repeats them with a solid and a
checkerboard background for 20N. A 256-word macro takes 20 x 256 = 5,120
cycles and the 64-word schedule macro 1,280, so the slices set the length.
A slice engine adds three cycles of start and compare pipeline, and the
controller three cycles of handshake, so a run takes exactly 5,126 core
cycles from the START write taking effect to DONE. BIST_CYCLES reads that
value after every run, which leaves 2,874 cycles of the 8,000-cycle budget.
The ``bist`` testbench run checks the exact count.

The BIST register map is given in the interface specification, section 4.
BIST overwrites every macro, so afterwards every slot is FREE and software
reloads the code profiles. The macro models accept an injected stuck bit
from a package of the testbench, and the ``bist_fault`` run shows that BIST
fails exactly the damaged macro.

10 Scan and clock gating
========================

The engine has 24 scan chains, four in each of the five partition instances
and four in the top's own logic. The chains are numbered as below, for both
``scan_in`` and ``scan_out``.

============= ==================
Chains        Block
============= ==================
0 to 3        top's own logic
4 to 7        ``u_xor``
8 to 11       ``u_slice0``
12 to 15      ``u_slice1``
16 to 19      ``u_slice2``
20 to 23      ``u_slice3``
============= ==================

The chains of one block are balanced within 10%. A chain that changes clock
domain has a lockup latch at the change, and no chain ends on a
synchronizer's first stage. Scan ports are declared in the RTL of each
partition, with outputs tied low until insertion. Scan flops are inserted
after floorplan by an odb script, because the flow's scan replacement does
not support ASAP7. The chain lengths come from the scan insertion runs, and
every chain is checked by a scan shift simulation at 100 MHz.

The top's chains are stitched after global placement. Each chain takes a
stripe of the core by x and runs through it in bands 5 um high, and within
a band it takes the flops of one clock net at a time. A shift path between
flops behind different clock gates needs hold buffers for the skew between
the gates, so the chains change clock net as rarely as the placement
allows.

Clock gates are ASAP7 ICG cells behind the ``ece_clock_gate`` wrapper, with
their test enable driven by ``scan_en``. They gate the wide registers that
have an enable, such as the held schedule word and the pipeline stages of
``u_xor``, the slice data registers, the top's bus stages and the flush
FIFO.

11 Floorplan
============

11.1 Outline
------------

The outline is an L around the DDR5 controller, which owns the northeast
quarter of the bounding box. Nothing of the engine enters that quarter below
M8. The figure below shows the placement, with ``x`` to the east and ``y``
to the north. Every slice has its ports on its south edge.

::

             x = 0   16        86 97              247.5                          495
     y = 485 +------+----------+--+-----------------+
             | west |  u_xor   |  |    u_slice0     |      DDR5 controller
             | strip|          |  |                 |      (northeast quarter)
             |      |          |  |                 |
     y = 243 +------+----------+--+-----------------+--------------------------------+
             |  channel                             |  notch strip, fl_ pins         |
     y = 231 +---------------+--+-------------------+----+--+-----------------+------+
             |   u_slice1    |  |       u_slice2         |  |    u_slice3     |      |
             |               |  |    (notch corner)      |  | (past the notch)|      |
             |               |  |                        |  |                 |      |
     y = 41  +---------------+--+------------------------+--+-----------------+------+
             | south strip: bus stages, load and flush arbiter, APB, BIST, test pins  |
     y = 0   +-----------------------------------------------------------------------+

The figure is not to scale. The notch's horizontal edge is at y = 242.5 and
its vertical edge at x = 247.5.

11.2 Sizes
----------

Each partition's core area follows from its macro area, its estimated cell
area at 0.18 um2 a cell, and its utilization target. The estimates below are
first figures and are replaced by the synthesized areas at RTL freeze, when
the outline is fixed from them.

============ ================ =============== ============ ================= ============== ==============
Block        Macro area       Cell area       Target       Core area         Shape          Utilization
             (um2)            (um2)                        (um2)             (um)
============ ================ =============== ============ ================= ============== ==============
slice        11,236           3,600           52%          28,530            150 x 190      52.1%
XOR          1,556            4,000           46%          12,080            70 x 173       45.9%
============ ================ =============== ============ ================= ============== ==============

The bounding box is set by two rows. The northwest row holds the west strip
(15 um), ``u_xor`` (70 um), a channel (12 um at most) and ``u_slice0`` (150
um), which is 247 um against half of a 495 um box, so that row has 0.5 um to
spare and a wider slice widens the outline by the same amount. The south
arm holds the south strip, the slice row and the notch strip, 41 + 190 +
11.5 = 242.5 um, which is half of a 485 um box. The south arm's width needs
3 x 150 + 2 x 12 = 474 um and has 21 um to spare. The L covers about
180,000 um2, of which the five partitions take 126,110 um2. The top's own
cells, about 2,000 um2, use a small part of the remaining strips, whose
height is set by the slices and the notch line rather than by the top's
logic.

The first placement of the partitions is given below as lower-left corners,
in um.

============== ========== ========== ====================================================
Instance       x          y          Neighbour and gap
============== ========== ========== ====================================================
``u_xor``      16         243        west strip to the west, ``u_slice0`` 11 um east
``u_slice0``   97         243        against the notch's vertical edge (x = 247.5)
``u_slice1``   6          41         ``u_xor`` 12 um north
``u_slice2``   168        41         ``u_slice1`` and ``u_slice3`` 12 um apart
``u_slice3``   330        41         notch strip 11.5 um north
============== ========== ========== ====================================================

11.3 Outline at RTL freeze
--------------------------

At RTL freeze the estimates of section 11.2 give way to the synthesized
areas. Each partition's core follows from its macro area, its synthesized
cell area with every flop counted as its scan twin, and its utilization
target. One side is fixed by the floorplan (the slice's height, 183.6 um,
holds two macros over the port strip, and the XOR partition's width, 86.4
um, holds its 1,024 delta pins on the south edge), and the other side
follows from the area. The die adds one row height (0.27 um) around the
core. The table below gives the figures of the frozen RTL.

============ ========== =========== ============== ============ ================== ==============
Block        Cells      Macro area  Cell area      Utilization  Core               Die
                        (um2)       with scan      target       (um)               (um2)
                                    (um2)
============ ========== =========== ============== ============ ================== ==============
slice        9,270      11,235.8    1,388.3        52%          132.246 x 183.600  24,451
XOR          22,892     1,556.1     3,278.2        46%          86.400 x 121.770   10,634
============ ========== =========== ============== ============ ================== ==============

The top's own logic synthesizes to 24,651 cells and 3,632 um2. Its outline
follows from the partitions' dies by the rules of section 11.2, with one
more rule: every partition origin lies on a grid of 0.432 um in x, the
least common multiple of the site and the M3 and M5 pitches, and on the
row grid of 0.27 um in y. The northwest row, whose ``u_xor`` has its input
pins on M4 along its west edge, also lies on a grid of 2.16 um in y, the
least common multiple of the row and the M4 pitch. The slices' pins are on
vertical layers along their south edges, so the x grid alone sets their
tracks. Both levels take their tracks from the same offsets, so every
partition pin then lies on a track of the top.

The west strip is 19 um wide, at the upper end of the plan's "about
15 um". It carries the ingress registers and the XOR input registers, and
at 15 um its global route overflowed. The sequencer stands at the south
strip's west end, beside
the slices' control ports and the flush arbiter; held in the west strip
beside the ingress registers, its buses crossed the partitions and
overflowed the top's global route. The northwest row starts ``u_xor`` at
19.008 um, and ``u_slice0`` follows after a channel of 11.988 um and ends
at 250.722 um, which is half the box width. The south arm needs 40 +
184.14 + 12 = 236.14 um, rounded up to the 2.16 um grid, 237.6 um, which is
half the box height. The slice row then stands at 41.58 um, which leaves a
notch strip of 11.88 um. The bounding box is therefore 501.444 x 475.200
um. The L covers three quarters of it, 178,715 um2, of which the five
partitions take 108,438 um2. The south arm's three slices and two channels
of 11.934 um end at 441.234 um of its 501.444 um.

The partitions stand at the lower-left corners below, in um.

============== ========== ==========
Instance       x          y
============== ========== ==========
``u_xor``      19.008     237.600
``u_slice0``   117.936    237.600
``u_slice1``   19.008     41.580
``u_slice2``   163.728    41.580
``u_slice3``   308.448    41.580
============== ========== ==========

11.4 Inside a slice
-------------------

The eight macros stand in four columns of two, flush with the slice's north
edge, with depth 1 above depth 0. Each bank's two columns face each other
across a logic channel, the west column mirrored so that both columns' pins
face the channel. The two inner columns stand back to back. The four columns
take 66.9 um of the 150 um width, which leaves two logic channels of about
41.6 um. The macros take 168 um of the 190 um height, which leaves a 22 um
strip along the south edge for the port logic. Macros are placed on the
manufacturing grid with room beside their pins for hold buffers.

11.5 Buses and pins
-------------------

The delta buses leave ``u_xor`` at its south edge. The buses to
``u_slice1`` to ``u_slice3`` run down on M7 over ``u_slice1`` into the south
strip and east to each slice's port edge. The bus to ``u_slice0`` runs east
along the channel under the northwest row. The bus to ``u_slice3`` is the
longest, about 550 um, and carries the two far-bus stages of section 4.1.
The flush data of all four slices converges on the arbiter in the south
strip under ``u_slice2``, and the arbiter's output rises on M7 over
``u_slice2`` to the flush port registers at the notch corner. Over a
partition the top routes only on M7, which runs vertically, so buses run
vertically over partitions or horizontally in the top's own strips.

The routing load of each region is given below, estimated from the bus
widths and measured in global route. Tracks are the layers' tracks across
the region, before the supply straps and the router's reserve of 15 to 25%
of each layer. A region is planned at no more than about 70% of them. The
eighth build's figures are the nets that cross the region's middle in its
global route. The trial placement is the eighth build's netlist placed on
the floorplan described below, with a global route run on the placed
database (runs/ece_top/ninth_build.rst). The estimates count the buses
that cross each region: in the west strip beside ``u_slice1`` the
descriptor (64), the ingress, sequencer and completion control (about 140)
and the reset, clock and scan lines (about 40); beside ``u_xor`` the merge
data (256) and its control; in the south strip at x = 100 um the delta
buses to ``u_slice2`` and ``u_slice3`` (512), part of the one to
``u_slice1``, ``u_slice1``'s read data (256), the stage control and the APB
and test lines; in the margin the merge data and the load control. The
trial placement left the merge entries free, and placement put all 512 of
their data registers in the west strip beside ``u_xor``, so the load data
crossed the margin from the port registers. The ninth build holds them by
the load pins.

============================== ============= ============ ============= ============= ===================================
Region                         Tracks        Estimate     Eighth build  Trial         Content
                                                                        placement
============================== ============= ============ ============= ============= ===================================
M7 over ``u_slice1``           2,074         about 1,050  727 (35%)     654 (32%)     three delta buses, slice control,
                                                                                      part of ``u_slice0``'s read data
M7 over ``u_slice2``           2,074         about 560    461 (22%)     323 (16%)     ``u_slice0`` read data, flush
                                                                                      arbiter output
channel under the northwest    M2 329, M4    about 530    M4 188 (76%), M4 192 (78%), ``delta0``, slice 0 control, the
row (12 um)                    247, M6 185                M6 139 (75%)  M6 136 (74%)  partitions' drive buffers
west strip beside              M3 528, M5    about 250    M5 307 (78%), M5 140 (35%), ingress and sequencer control,
``u_slice1`` (19 um)           396, M7 297                M7 219 (74%)  M7 79 (27%)   completion, reset and clock lines
west strip beside ``u_xor``    M3 528, M5    about 300    M3 277 (52%)  M3 238 (45%)  ingress data into its registers,
                               396, M7 297                                            merge data to the XOR inputs
south strip (40 um)            M2 1,155, M4  about 1,100  M4 591 (68%)  M4 379 (44%)  three delta buses east, read data
                               866, M6 649                                            to the flush arbiter, APB
margin north of the northwest  M2 1,484, M4  about 350    none          M2 145, M4    load port, merge data west to the
row (above ``u_slice0``)       1,113, M6 835                            55, M6 14     XOR inputs
notch vertical edge pins       M4 and M6     316 pins     none          316 pins      every ``ld_`` pin
notch horizontal edge pins     M5 and M7     299 pins     615 pins      299 pins      every ``fl_`` pin
============================== ============= ============ ============= ============= ===================================

In the eighth build the west strip beside ``u_slice1`` carried the load
queue's merge data up from the south strip's west end to the XOR input
registers (about 480 of its 875 vertical nets) and the load data down to
the queue (84), at up to 78% of its tracks. Its global route overflowed,
and the detailed router moved delta bits onto M6 inside ``u_slice1``,
shorting them with the slice's supply pins. The load pins therefore stand
on the notch's vertical edge above ``u_slice0``, which leaves that edge's
upper 53.5 um free, and the load port with its merge entries stands in the
margin north of the northwest row. The merge data then runs west along
that margin, 115 um tall above ``u_xor``, and down the west strip beside
``u_xor`` to the XOR input registers, and the west strip beside
``u_slice1`` falls to 35% of its tracks. The channel under the northwest
row is now the most loaded region, at 74 to 78% of its M4 and M6 tracks,
most of it ``delta0`` and the drive buffers at ``u_xor``'s south edge.
Every slice has its ports on its south edge, so ``delta0`` must run east
along that channel to ``u_slice0``'s pins, and the channel stays above the
planned 70%.

The merge data and its control cross the L from registers to registers
with no logic between. The five merge entries, their read register
(``u_load_port.merge_data``), the note registers (``note_*``) and the take
register (``pop_q``) stand by the load pins in the margin. The 256 merge
data wires run about 400 um west along the margin and down the west strip
beside ``u_xor`` to the merge register (``u_ingress.merge_beat``) beside
the XOR input registers. The 31 note wires and the take run about 600 um
between the margin and the merge queue (``u_merge_queue``), which stands
beside the sequencer at the south strip's west end, down the west strip.

The delta stages of the buses to ``u_slice1`` to ``u_slice3`` stand in the
south strip under their ``u_xor`` pins of the same bit, so that each bit
runs straight down on M7 over ``u_slice1`` and turns toward its slice in
the south strip. The second stage of the bus to ``u_slice3`` stands under
that slice's pins.

The flush FIFO stands in the south strip under the flush pins (x 252 to
368 um), with the flush stripe and version registers beside it. Only the
port registers and the port stage's skid entries are held in the notch
strip, so that the sequencer's stripe and version reach the arbiter along
the south strip, and only the FIFO's output rises over ``u_slice2``.
Placed along the notch strip, the FIFO drew those operands along the
channel under the northwest row, where the top's global route overflowed.

No repeater can stand over a partition, and one that repair sets there is
legalized into the nearest strip, which pulls its bus off its course. A
two-point net on a partition pin whose pins lie across a partition in y
(the delta buses to the stages, the slices' flush data) is therefore left
unbuffered and runs straight on M7, which covers the 200 um over a slice in
about 40 ps. The XOR partition's delta outputs are sized for its own 5 fF
output load, so each delta pin drives one BUFx6f placed just outside the
partition's edge, and that buffer drives the run.

The ``ing_old`` and ``ing_new`` pins (512) are on the west edge beside
``u_xor``, whose delta needs both. The descriptor, handshake and completion
pins (101) are on the west edge of the southwest quadrant, by the sequencer
at the south strip's west end, whose lookup and grant take the descriptor
in the hold stage's one cycle. Beside ``u_xor``, 350 um from the
sequencer, the descriptor registers led the placed top's setup misses.
The ``fl_`` pins (299) are on the notch's horizontal edge, at its west
end, where the flush data rises over ``u_slice2`` from the arbiter. The
``ld_`` pins (316) are on the notch's vertical edge above ``u_slice0``,
over 50.5 um of the 53.5 um that the slice leaves free. The APB, test, clock and reset pins
(135) are on the south edge.

12 Power
========

Each partition has a grid of M1 and M2 rails with M5 and M6 straps, and its
power pins on M6. The top's grid joins the partitions from an M8 and M9 mesh
through M7. The mesh's straps are 1.6 um wide at a 6.25 um pitch for the
pair, and the notch strip has a second M6 pair just under the notch edge,
because its nearest VSS bump is 36 um away. The chip's supply is assumed to reach M9 through VDD and VSS
bumps at a 50 um pitch for each rail over the outline, each bump a 16 um pad
over the straps. The two rails' bumps are offset by 25 um in both
directions, and 70 VDD and 56 VSS bumps have their pads inside the L. Each
bump is given to sign-off as three source points on each M9 strap of its
net under the pad (two or three straps). The integration notes give the bump positions.

The 3% static IR-drop limit is shared out between the levels, because their
drops add.

================= ============ ==========================
Level             Share        At 0.63 V
================= ============ ==========================
each partition    0.5%         3.15 mV
top               2.5%         15.75 mV
total             3.0%         18.9 mV
================= ============ ==========================

Macro power is taken from the macros' Liberty at the workload's activity.
At 1.1 GHz each macro draws about 3.09 mW, from a clock pin energy of 1.345
pJ on each edge and 0.13 mW of leakage. That meets the estimate of 3.0 mW for
the 256x128 macro and exceeds the 2.0 mW estimate for the 64x256. The 33
macros draw about 102 mW, 24.7 mW in each slice. No macro figure is added on
top of the Liberty power, because sign-off would count it twice. The logic
power and the static IR drop of each level come from sign-off's power and IR
checks, with the activity of the ``workload`` testbench run.

13 Timing budgets
=================

13.1 Ports
----------

Every partition port is registered inside the partition. A partition input
has at most 30% of the period from its pin to its first register, and an
output at most 30% from its last register to its pin, which leaves at least
40% for the top's wire between them. The budgets in picoseconds are given
below for the 909 ps period.

================================================ ============ =====================================================
Path                                             Budget       Derivation
================================================ ============ =====================================================
partition input, pin to first register           272.7 ps     30% of 909 ps
partition output, last register to pin           272.7 ps     30% of 909 ps
top wire between two partitions                  363.6 ps     the remaining 40%
external delay set in a partition's sign-off     636.3 ps     70% of 909 ps, on every partition data port
partition path after uncertainty                 245.7 ps     272.7 ps less 27 ps
``ing_`` and ``cpl_`` inside the top             499 ps       909 ps less 410 ps, 472 ps after uncertainty
``ld_`` and ``fl_`` inside the top               544 ps       909 ps less 365 ps, 517 ps after uncertainty
``apb_`` inside the top                          5.5 ns       10 ns less 4.5 ns, on ``pclk``
================================================ ============ =====================================================

Each partition's own check charges the 27 ps uncertainty inside its share,
so a flat path through two partitions has 27 ps more than its budgets need.
The partition budgets count from the mean clock arrival at the partition's
registers. The insertion delay of the partition's tree therefore lies
outside its share, because the top feeds the partition's clock pin early
by that delay (section 2.5). Sign-off checks the skew at port registers.
Hold at partition ports is not budgeted.
It is closed on the flat design with extracted parasitics of both levels at
SS and FF, where the clock arrival at both ends is known. The flat timing
run, by the project's own script, reports these paths.

13.2 Memory paths
-----------------

A macro read appears 218 ps after the clock edge, 240 ps with the 10% SRAM
OCV. In a slice, the path from the macro to the old parity register also
holds the collar, the depth mux, the valid-bit mask and the forwarding mux,
and it has 642 ps for them after the 27 ps uncertainty. In ``u_xor`` the
path from the schedule macro passes the held-word mux, the AND with the
delta and three levels of XOR tree, with each word bit fanning out to 32 AND
gates, within the same 642 ps. These paths close with the collars in place
and no exception.

Every macro input has a Liberty setup and hold of 50 ps. The 33 macros have
about 4,680 data, address and enable inputs, so five hold buffers an input
would add about 23,000 cells. At FF the driving flop's clock-to-output is
about 34 ps, so with the 10 ps hold uncertainty a direct connection is about
26 ps short. The slice's clock plan therefore brings the macros' clock about
30 ps early against the registers that drive them. That covers the hold with
no buffers, adds 30 ps to the read paths and costs 30 ps of setup on the
paths into the macros, which leaves them about 800 ps. The hold buffer count
and the FF hold slack at the macro pins are taken from the run record of the
first routed slice.

14 Layers and cell mix
======================

The layers of each level are given below.

============ ============== ==================================================================
Level        Layers         Use
============ ============== ==================================================================
partitions   M1 to M6       signals, M1 and M2 power rails, M5 and M6 straps, power pins on M6
top          M1 to M7       signals, M7 joins the partition grids to the mesh above
mesh         M8 and M9      power only, the only engine layers allowed over the controller's
                            quarter
============ ============== ==================================================================

SLVT cells are at most 35% of the cells at each level, which is about 7,000
cells of a slice, 8,050 of ``u_xor`` and 3,850 of the top's own logic at the
estimated counts. The SLVT share of each level is measured by the project's
own check on the routed database.
