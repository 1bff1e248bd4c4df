=======================================
Cividale-ECE interface specification
=======================================

1 Ports of ece_top
==================

Every link of the engine uses valid and ready, and a beat is transferred in a
cycle in which both are high. The engine keeps each valid that it raises,
with its data, until the transfer, except that a reset forces it low. The
engine does not require the same of its sources, and ``ing_valid`` may drop
between the beats of a chunk. Port names begin with the prefix of their
interface, because the port budgets are written by prefix.

1.1 Interfaces
--------------

The interfaces, their clock, their external delay budget and their edge of
the outline are given below. The budget is the input or output delay outside
the engine, against the 909 ps ``clk`` period or the 10 ns ``pclk`` period,
with a minimum of 0.

============ ========= ======================== ============ ====================================================
Prefix       Clock     Function                 Budget       Edge
============ ========= ======================== ============ ====================================================
``ing_``     ``clk``   chunk ingress            410 ps       west (data beside ``u_xor``, the rest southwest)
``cpl_``     ``clk``   completion               410 ps       west, southwest quadrant
``ld_``      ``clk``   parity and record load   365 ps       notch, vertical edge above ``u_slice0``
``fl_``      ``clk``   parity and record flush  365 ps       notch, horizontal edge
``apb_``     ``pclk``  register access          4.5 ns       south
test         tester    scan                     shift only   south
============ ========= ======================== ============ ====================================================

Every ``ld_`` and ``fl_`` output and every ready or valid output is driven
straight from a register beside its pin. ``ld_req_ready`` and ``fl_ready``
reach only the port stages beside their pins, which hold skid entries for
the requests and beats in flight.

1.2 Clocks and resets
---------------------

The clock and reset pins are on the south edge.

============ ===== ====== ========================================================================
Port         Dir   Width  Description
============ ===== ====== ========================================================================
``clk``      in    1      core clock, 1.1 GHz, the DDR5 controller's half-rate clock
``rst_n``    in    1      core reset, active low, asynchronous at the pin, synchronized in the top
``pclk``     in    1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``  in    1      APB reset, active low, asynchronous at the pin, synchronized in the top
============ ===== ====== ========================================================================

1.3 Ingress
-----------

The ingress port takes one beat of old and new data a cycle. The descriptor
is sampled with the first beat of each chunk.

================ ===== ====== ======================================================================
Port             Dir   Width  Description
================ ===== ====== ======================================================================
``ing_valid``    in    1      beat valid
``ing_ready``    out   1      beat accepted when high with ``ing_valid``
``ing_first``    in    1      first beat of a chunk, 128 beats a chunk
``ing_desc``     in    64     descriptor (section 2.1), sampled with ``ing_first``
``ing_old``      in    256    old data of the beat
``ing_new``      in    256    new data of the beat
================ ===== ====== ======================================================================

Beats that are not first beats and arrive with no chunk open are accepted
and dropped. A chunk is always 128 beats. A first beat while a chunk is open,
with fewer than 128 of its beats seen, is a host protocol error whose
outcome is not defined.

1.4 Completion
--------------

One completion is returned for every chunk that reaches the hold stage, in
chunk order.

================ ===== ====== ======================================================================
Port             Dir   Width  Description
================ ===== ====== ======================================================================
``cpl_valid``    out   1      completion valid
``cpl_ready``    in    1      completion accepted when high with ``cpl_valid``
``cpl_data``     out   32     completion (section 2.2)
================ ===== ====== ======================================================================

A chunk's completion is valid no earlier than ``RELEASE_CYCLES`` = 11 cycles
after the acceptance of its last beat.

1.5 Load
--------

The load port issues requests for a parity chunk (128 beats) or a version
record (one beat) and takes their data with the echoed tag.

================== ===== ====== ====================================================================
Port               Dir   Width  Description
================== ===== ====== ====================================================================
``ld_req_valid``   out   1      request valid
``ld_req_ready``   in    1      request accepted when high with ``ld_req_valid``
``ld_req_addr``    out   40     byte address of beat 0 of the chunk, or of the record
``ld_req_tag``     out   8      request tag (section 2.3)
``ld_valid``       in    1      load beat valid
``ld_ready``       out   1      load beat accepted when high with ``ld_valid``
``ld_tag``         in    8      tag of the request that the beat belongs to, on every beat
``ld_data``        in    256    load data
================== ===== ====== ====================================================================

A miss issues five requests in order, the record first and then parity 0 to
3. At most eight requests are outstanding.

1.6 Flush
---------

The flush port writes parity beats and version records, each beat with its
own address.

================ ===== ====== ======================================================================
Port             Dir   Width  Description
================ ===== ====== ======================================================================
``fl_valid``     out   1      flush beat valid
``fl_ready``     in    1      flush beat accepted when high with ``fl_valid``
``fl_addr``      out   40     byte address of this beat
``fl_last``      out   1      set on the version record beat, the last beat of a stripe's flush
``fl_data``      out   256    parity beat, or version record (section 2.5)
================ ===== ====== ======================================================================

A stripe's flush is 513 beats, parity 0 to 3 with beats 0 to 127 each, in
that order, then the record beat. Flushes do not interleave.

1.7 APB
-------

The register port is an APB3 slave on ``pclk``. The setup phase has
``apb_sel`` high and ``apb_enable`` low, the access phase has both high, and
the access ends in the cycle in which ``apb_ready`` is high.

================ ===== ====== ======================================================================
Port             Dir   Width  Description
================ ===== ====== ======================================================================
``apb_sel``      in    1      select
``apb_enable``   in    1      access phase
``apb_write``    in    1      1 for a write
``apb_addr``     in    12     byte address, word aligned
``apb_wdata``    in    32     write data
``apb_rdata``    out   32     read data, valid with ``apb_ready``
``apb_ready``    out   1      access ends
``apb_slverr``   out   1      error response, valid with ``apb_ready``
================ ===== ====== ======================================================================

1.8 Test
--------

The test pins are used by the tester in scan shift and capture.

================ ===== ====== ======================================================================
Port             Dir   Width  Description
================ ===== ====== ======================================================================
``scan_en``      in    1      scan shift enable, also the clock gates' test enable
``test_mode``    in    1      scan mode, takes the synchronized resets from their pins
``scan_in``      in    24     chain inputs, numbered as in the design specification, section 10
``scan_out``     out   24     chain outputs, same numbering
================ ===== ====== ======================================================================

The top has 1,363 signal pins: 579 ingress, 34 completion, 316 load, 299
flush, 81 APB, 50 test, and four clock and reset pins.

2 Data formats
==============

2.1 Descriptor
--------------

The descriptor ``ing_desc`` is sampled with the first beat of a chunk.

========= ============ ===============================================================
Bits      Field        Meaning
========= ============ ===============================================================
15:0      tag          returned in the completion
19:16     column       data column, 0 to 15
21:20     profile      code profile, 0 to 3
23:22     reserved     ignored
39:24     version      compared for equality with the stripe's next expected version
63:40     stripe       stripe number
========= ============ ===============================================================

2.2 Completion
--------------

The completion ``cpl_data`` has the fields below.

========= ============ ===============================================================
Bits      Field        Meaning
========= ============ ===============================================================
15:0      tag          the descriptor's tag
16        error        1 when the version did not match, the chunk was dropped and
                       nothing changed
31:17     zero
========= ============ ===============================================================

2.3 Load tag
------------

The engine sends ``ld_req_tag`` with each request, and the controller returns
it on ``ld_tag`` with every beat of that request.

========= ============ ===============================================================
Bits      Field        Meaning
========= ============ ===============================================================
7:6       epoch        EPOCH register when the request was issued
5:3       slot         buffer slot
2:0       kind         0 to 3 parity chunk of that parity index, 4 version record,
                       5 to 7 never issued
========= ============ ===============================================================

2.4 Addresses
-------------

Addresses are 40-bit byte addresses, formed modulo 2^40 from the base
registers. A stripe's four parity chunks take 16 KiB and its record 32
bytes.

================== ==================================================================
Object             Byte address
================== ==================================================================
parity beat        PARITY_BASE + {stripe[23:0], parity[1:0], beat[6:0], 5'b0}
parity chunk       the address of its beat 0, used by a parity load request
version record     RECORD_BASE + {stripe[23:0], 5'b0}
================== ==================================================================

PARITY_BASE is 4 KiB aligned and RECORD_BASE 32-byte aligned. Every flush
beat carries its own beat address, and a load request carries the address of
beat 0 of its chunk or the address of the record.

2.5 Version record
------------------

A version record is one 256-bit beat. Bits 15:0 hold the stripe's next
expected version. Bits 255:16 are zero when the engine writes the record in
a flush, and are ignored when it loads the record.

2.6 Schedule word and delta
---------------------------

A schedule entry is 256 bits, at address {profile[1:0], column[3:0]} of the
schedule SRAM. Bits [64p +: 64] are the 8 by 8 block of parity ``p``. In a
block, bit [8j + i] set means that output packet ``j`` includes input packet
``i``. Packet ``i`` of a beat is bits [32i +: 32]. Packet ``j`` of the delta
of parity ``p`` is the XOR, over every ``i`` whose block bit [8j + i] is set,
of packet ``i`` of (old XOR new). For example, the identity block is
64'h8040_2010_0804_0201. Each slice adds its parity's delta into the
buffered parity beat with XOR.

3 Register map
==============

Every register is 32 bits wide and lives in the core domain, and offsets are
byte offsets. The registers are listed below, with their reset values.

========= ================== ====== ============ =================================================================
Offset    Name               Access Reset        Fields
========= ================== ====== ============ =================================================================
0x000     ID                 RO     0xECE00801   [31:16] 0xECE0, [15:8] NUM_SLOTS, [7:0] revision 0x01
0x004     CTRL               RW     0            [0] ENABLE. [1] DRAIN, writing 1 starts a drain and clears
                                                 ENABLE, reads 1 while the drain runs, writing 0 has no effect.
                                                 A write with both bits set starts a drain and leaves ENABLE 0
0x008     STATUS             RO     0x00000000   [0] IDLE, [1] DRAINING, [2] BIST_ACTIVE, [11:8] count of slots
                                                 that are not FREE (record pending, resident or flushing)
0x00C     EPOCH              RW     0            [1:0] load tag epoch
0x010     PARITY_BASE_LO     RW     0            [31:12] address bits 31:12, [11:0] read 0
0x014     PARITY_BASE_HI     RW     0            [7:0] address bits 39:32
0x018     RECORD_BASE_LO     RW     0            [31:5] address bits 31:5, [4:0] read 0
0x01C     RECORD_BASE_HI     RW     0            [7:0] address bits 39:32
0x020     SCHED_ADDR         RW     0            [5:0] schedule entry {profile, column}
0x040     SCHED_DATA0..7     WO     none         at 0x040 + 4k, word k of the staged entry (bits [32k +: 32]).
                                                 Writing SCHED_DATA7 writes all eight words to entry SCHED_ADDR.
                                                 The staged words keep their values until written again, and no
                                                 reset clears them
0x080     BIST_CTRL          WO     0            [0] START, writing 1 starts a BIST run
0x084     BIST_STATUS        RO     0            [0] DONE, [1] PASS, [2] ACTIVE
0x088     BIST_FAIL0         RO     0            fail bits of the 32 slice macros (section 4)
0x08C     BIST_FAIL1         RO     0            [0] fail bit of the schedule macro of ``u_xor``
0x090     BIST_CYCLES        RO     0            [15:0] core cycles of the last run
========= ================== ====== ============ =================================================================

Unlisted bits read 0 and ignore writes. Reads of the write-only registers
return 0 without an error. A write to a read-only register completes without
an error and changes nothing. STATUS.IDLE is 1 when every slot is FREE, no
load or flush is outstanding, no beat is in the pipeline and no completion
is pending, and it rises only after 15 cycles with no slice operation, so
it reads 0 in a core reset and until the 16th ``clk`` edge after the reset
ends. NUM_SLOTS is 8 in the reset value shown.

3.1 Error responses
-------------------

An access completes with ``apb_slverr`` = 1 and changes no register in the
following cases:

* an unmapped offset,
* any access while the core domain is in reset,
* any access whose request reaches the core domain before the core domain
  has exchanged its reset with the APB side (design specification, section
  2.3), which ends at most four ``pclk`` cycles after the reset asserts, or
  in the first cycle after the reset if that is later, and up to seven
  ``pclk`` cycles later when the reset begins within that time of an
  earlier one,
* a write to SCHED_ADDR or SCHED_DATA0..7 while ENABLE is 1 or BIST is active,
* a write to EPOCH, PARITY_BASE_LO/HI or RECORD_BASE_LO/HI while ENABLE is 1
  or STATUS.IDLE is 0,
* a write of 1 to BIST_CTRL.START while STATUS.IDLE is 0, ENABLE is 1 or BIST
  is active,
* a write to CTRL that sets ENABLE while BIST is active.

3.2 Access timing
-----------------

Every access crosses into the core domain and back, with a request and an
acknowledge through two-stage synchronizers, so it takes several ``pclk``
cycles. A testbench must accept any number of wait cycles. The write has
taken effect in the core domain when ``apb_ready`` rises.

4 BIST register map
===================

The engine tests its 33 SRAM macros at speed on ``clk``. A BIST engine in
each of the five partition instances runs March C- on all of its macros in
parallel, through a collar at each macro, and the top's BIST controller
starts the five engines, counts core cycles and collects one fail bit a
macro. A run is started and read back over APB while the engine is idle.

4.1 Registers
-------------

The BIST registers and fields are given below. They are the BIST entries of
the register map of section 3, with the meaning of each field.

====== =========== ====== =========== ====== ====== =====================================================
Offset Register    Bits   Field       Access Reset  Meaning
====== =========== ====== =========== ====== ====== =====================================================
0x080  BIST_CTRL   0      START       WO     0      writing 1 starts a run, writing 0 has no effect,
                                                    the register reads 0
0x084  BIST_STATUS 0      DONE        RO     0      the last run has ended, cleared by the next START
0x084  BIST_STATUS 1      PASS        RO     0      DONE is 1 and no fail bit is set
0x084  BIST_STATUS 2      ACTIVE      RO     0      a run is in progress
0x088  BIST_FAIL0  31:0   FAIL        RO     0      bit 8s + k is set when macro k of ``u_slice<s>``
                                                    failed (section 4.2)
0x08C  BIST_FAIL1  0      FAIL        RO     0      set when the schedule macro of ``u_xor`` failed
0x090  BIST_CYCLES 15:0   CYCLES      RO     0      core cycles with ACTIVE set, counted from 0 in each
                                                    run and held at 65,535
0x008  STATUS      2      BIST_ACTIVE RO     0      the same bit as BIST_STATUS.ACTIVE
====== =========== ====== =========== ====== ====== =====================================================

The fail bits, PASS and BIST_CYCLES give the result of the last run while
DONE is 1. A START clears DONE and the fail bits, which read 0 until the
run ends, and BIST_CYCLES then counts up with the run. A core reset
returns every field to 0.

4.2 Fail bits
-------------

Macro ``k`` of a slice is 4 x bank + 2 x depth + half. The bank is bit 0 of
the beat, the depth is bit 2 of the slot, and half 0 holds bits 127:0 of the
256-bit bank word. Each macro stands in a wrapper, which holds the macro
(``u_mem``) and its BIST collar. In the final netlist of each partition the
wrapper is flattened, and the macro keeps the wrapper's name with ``.u_mem``
appended, as an escaped identifier (for example ``\u_mem_b1_d0_h1.u_mem``).
The names below join the partition instance in ``ece_top`` and that name with a slash.
The slice macros are ``fakeram_256x128`` and the schedule macro is
``fakeram7_64x256``. The fail bits and the macro instances are related as
follows.

========= ===== ==== ===== ==== =========================== ===================================
Bit       Macro Bank Depth Half Wrapper instance            Macro instance in the final netlist
========= ===== ==== ===== ==== =========================== ===================================
FAIL0[0]  0     0    0     0    ``u_slice0/u_mem_b0_d0_h0`` ``u_slice0/u_mem_b0_d0_h0.u_mem``
FAIL0[1]  1     0    0     1    ``u_slice0/u_mem_b0_d0_h1`` ``u_slice0/u_mem_b0_d0_h1.u_mem``
FAIL0[2]  2     0    1     0    ``u_slice0/u_mem_b0_d1_h0`` ``u_slice0/u_mem_b0_d1_h0.u_mem``
FAIL0[3]  3     0    1     1    ``u_slice0/u_mem_b0_d1_h1`` ``u_slice0/u_mem_b0_d1_h1.u_mem``
FAIL0[4]  4     1    0     0    ``u_slice0/u_mem_b1_d0_h0`` ``u_slice0/u_mem_b1_d0_h0.u_mem``
FAIL0[5]  5     1    0     1    ``u_slice0/u_mem_b1_d0_h1`` ``u_slice0/u_mem_b1_d0_h1.u_mem``
FAIL0[6]  6     1    1     0    ``u_slice0/u_mem_b1_d1_h0`` ``u_slice0/u_mem_b1_d1_h0.u_mem``
FAIL0[7]  7     1    1     1    ``u_slice0/u_mem_b1_d1_h1`` ``u_slice0/u_mem_b1_d1_h1.u_mem``
FAIL0[8]  0     0    0     0    ``u_slice1/u_mem_b0_d0_h0`` ``u_slice1/u_mem_b0_d0_h0.u_mem``
FAIL0[9]  1     0    0     1    ``u_slice1/u_mem_b0_d0_h1`` ``u_slice1/u_mem_b0_d0_h1.u_mem``
FAIL0[10] 2     0    1     0    ``u_slice1/u_mem_b0_d1_h0`` ``u_slice1/u_mem_b0_d1_h0.u_mem``
FAIL0[11] 3     0    1     1    ``u_slice1/u_mem_b0_d1_h1`` ``u_slice1/u_mem_b0_d1_h1.u_mem``
FAIL0[12] 4     1    0     0    ``u_slice1/u_mem_b1_d0_h0`` ``u_slice1/u_mem_b1_d0_h0.u_mem``
FAIL0[13] 5     1    0     1    ``u_slice1/u_mem_b1_d0_h1`` ``u_slice1/u_mem_b1_d0_h1.u_mem``
FAIL0[14] 6     1    1     0    ``u_slice1/u_mem_b1_d1_h0`` ``u_slice1/u_mem_b1_d1_h0.u_mem``
FAIL0[15] 7     1    1     1    ``u_slice1/u_mem_b1_d1_h1`` ``u_slice1/u_mem_b1_d1_h1.u_mem``
FAIL0[16] 0     0    0     0    ``u_slice2/u_mem_b0_d0_h0`` ``u_slice2/u_mem_b0_d0_h0.u_mem``
FAIL0[17] 1     0    0     1    ``u_slice2/u_mem_b0_d0_h1`` ``u_slice2/u_mem_b0_d0_h1.u_mem``
FAIL0[18] 2     0    1     0    ``u_slice2/u_mem_b0_d1_h0`` ``u_slice2/u_mem_b0_d1_h0.u_mem``
FAIL0[19] 3     0    1     1    ``u_slice2/u_mem_b0_d1_h1`` ``u_slice2/u_mem_b0_d1_h1.u_mem``
FAIL0[20] 4     1    0     0    ``u_slice2/u_mem_b1_d0_h0`` ``u_slice2/u_mem_b1_d0_h0.u_mem``
FAIL0[21] 5     1    0     1    ``u_slice2/u_mem_b1_d0_h1`` ``u_slice2/u_mem_b1_d0_h1.u_mem``
FAIL0[22] 6     1    1     0    ``u_slice2/u_mem_b1_d1_h0`` ``u_slice2/u_mem_b1_d1_h0.u_mem``
FAIL0[23] 7     1    1     1    ``u_slice2/u_mem_b1_d1_h1`` ``u_slice2/u_mem_b1_d1_h1.u_mem``
FAIL0[24] 0     0    0     0    ``u_slice3/u_mem_b0_d0_h0`` ``u_slice3/u_mem_b0_d0_h0.u_mem``
FAIL0[25] 1     0    0     1    ``u_slice3/u_mem_b0_d0_h1`` ``u_slice3/u_mem_b0_d0_h1.u_mem``
FAIL0[26] 2     0    1     0    ``u_slice3/u_mem_b0_d1_h0`` ``u_slice3/u_mem_b0_d1_h0.u_mem``
FAIL0[27] 3     0    1     1    ``u_slice3/u_mem_b0_d1_h1`` ``u_slice3/u_mem_b0_d1_h1.u_mem``
FAIL0[28] 4     1    0     0    ``u_slice3/u_mem_b1_d0_h0`` ``u_slice3/u_mem_b1_d0_h0.u_mem``
FAIL0[29] 5     1    0     1    ``u_slice3/u_mem_b1_d0_h1`` ``u_slice3/u_mem_b1_d0_h1.u_mem``
FAIL0[30] 6     1    1     0    ``u_slice3/u_mem_b1_d1_h0`` ``u_slice3/u_mem_b1_d1_h0.u_mem``
FAIL0[31] 7     1    1     1    ``u_slice3/u_mem_b1_d1_h1`` ``u_slice3/u_mem_b1_d1_h1.u_mem``
FAIL1[0]                        ``u_xor/u_mem_sched``       ``u_xor/u_mem_sched.u_mem``
========= ===== ==== ===== ==== =========================== ===================================

4.3 Start and done
------------------

A run begins at the core clock edge at which the register file performs a
write of 1 to START. At that edge ACTIVE is set and DONE, the fail bits and
BIST_CYCLES are cleared. The write is acknowledged to the APB side only
afterwards, so a read of BIST_STATUS after the write completes returns
ACTIVE = 1 and DONE = 0. One cycle later the controller sends a one-cycle
start pulse to the five partition engines. Each engine clears its done on
the pulse, tests its macros and sets its done after its last compare. A done
then stays 1 until the next start pulse.

The controller counts a partition as finished only after it has seen that
partition's done at 0 and then at 1 during the run, because a done can
still be 1 from the previous run when the start pulse leaves. When all five
have finished, the controller latches the 33 fail bits, clears ACTIVE and
sets DONE, at one clock edge. The schedule engine in ``u_xor`` is done long
before the slices and waits with its done at 1.

A run requires the drained engine, with STATUS.IDLE = 1 and ENABLE = 0. A
START written while IDLE is 0, ENABLE is 1 or a run is active is refused
with ``apb_slverr`` (section 3.1). During a run the refusals of a CTRL write
that sets ENABLE and of every schedule write keep the engine idle. The
``ing_ready`` output stays 0, no load request, flush beat or completion is
issued, and load beats are accepted and discarded (section 6.14). Every
register can be read during a run.

4.4 Test algorithm
------------------

Each engine applies the March C- elements below to every address of its
macros, first with the solid background and then with the checkerboard. A
paired element spends two cycles on each address, the read and then the
write. The six elements make 10 operations an address, so a background
takes 10N cycles and a run 20N cycles for N words.

======= ============== ===========
Element Address order  Operations
======= ============== ===========
M0      ascending      w0
M1      ascending      r0, w1
M2      ascending      r1, w0
M3      descending     r0, w1
M4      descending     r1, w0
M5      ascending      r0
======= ============== ===========

The word written or expected for a 0 and a 1 depends on the background and
on the address, as given below. A bit is even or odd by its index in the
word.

============ ====== ====================================== ======================================
Background   Order  Word for 0                             Word for 1
============ ====== ====================================== ======================================
solid        first  every bit 0                            every bit 1
checkerboard second even bits 0 and odd bits 1 at an even  the inverse of the word for 0
                    address (0xAAAA...AAAA), the inverse
                    at an odd address (0x5555...5555)
============ ====== ====================================== ======================================

Every macro of a partition receives the same address, data and write
enable, and the read data of each macro is compared on its own in the cycle
after its read, so a fail bit names exactly one macro. A fail bit stays set
for the rest of the run once a compare has failed. While the run is active,
each collar enables its macro in every cycle and takes the write enable,
address and data from the engine in place of the functional ports.

4.5 Run length
--------------

A 256-word slice macro takes 20 x 256 = 5,120 cycles, and the 64-word
schedule macro 20 x 64 = 1,280 cycles, so the slices set the length. The
slice engine's start and compare pipeline adds three cycles, and the
controller's handshake three more. A run therefore takes exactly 5,126 core
cycles from the START write taking effect to DONE, which is 4.66 us at 1.1
GHz. BIST_CYCLES reads 5,126 after every run, and the ``bist`` testbench run
measures that count. The specification's limit is 8,000 cycles, which
leaves 2,874 cycles of margin.

4.6 State after a run
---------------------

A run overwrites every word of every macro. The last write to each word is
the checkerboard 0 of element M4, so each macro is left with 0xAAAA...AAAA
at its even addresses and 0x5555...5555 at its odd ones.

Every slot is FREE before a run and is still FREE after it, and no stripe
is resident. The words left in the parity buffer are never read as parity,
because a slot is cleared before any other operation when it is next
allocated, and a beat whose valid bit is clear reads as zero. The next
chunk of every stripe is therefore a miss, which loads its parity and
record from DRAM.

The schedule SRAM is left with the checkerboard in all 64 entries, which
is not a code profile, so software reloads the four code profiles before it
sets ENABLE. ENABLE is 0 after a run, and EPOCH and the base registers keep
their values.

4.7 Software procedure
----------------------

Software runs BIST as follows:

1. Stop the host from starting chunks and wait until every chunk that it
   has sent has completed. Then write CTRL = 0x2 (DRAIN). The drain clears
   ENABLE, merges the outstanding loads, flushes every dirty slot and frees
   every clean one.
2. Accept every completion on the host side, and read STATUS until IDLE is
   1. IDLE stays 0 while a completion waits for the host or a first beat is
   held at the hold stage. With ENABLE at 0 a held first beat is never
   granted, so IDLE stays 0 for good if the host has not stopped.
3. Write CTRL = 0x0, so that ENABLE is 0 even if it was set again during the
   drain.
4. Write BIST_CTRL = 0x1. A write that completes with ``apb_slverr`` has
   found the engine busy and has started nothing, and software returns to
   step 2.
5. Read BIST_STATUS until DONE is 1. The controller has no timeout, so
   software treats a run that has not ended within 8,000 core cycles
   (7.3 us) and its polling time as failed, and resets the core.
6. Read PASS. If it is 0, read BIST_FAIL0 and BIST_FAIL1 and find each
   failing macro in section 4.2. Read BIST_CYCLES, which must be 5,126.
7. Reload all 64 schedule entries as at bring-up (integration notes,
   section 5.1, step 4), writing SCHED_ADDR and then SCHED_DATA0 to
   SCHED_DATA7 for each entry.
8. Keep EPOCH as it is, because the drain has returned every load request
   issued under it. A new EPOCH is written only after a core reset
   (integration notes, section 5.2).
9. Write CTRL = 0x1 (ENABLE).

4.8 Resets during a run
-----------------------

A core reset during a run stops it. Every BIST field reads 0 afterwards,
and the macros hold part of the test pattern. Software then recovers as
after any core reset (integration notes, section 5.2), reloading the
profiles and writing a new EPOCH. An APB reset leaves a run going. A START
write abandoned by an APB reset may or may not have been performed, so
software reads BIST_STATUS before it writes START again, which is refused
while the first run is active.

5 Partition ports
=================

Every input of a partition is registered inside the partition, and every
output comes from a register. The port budgets are those of the design
specification, section 13.1. ``rst_n`` is the top's synchronized core
reset, registered once more inside each partition.

5.1 ece_xor
-----------

The ports of ``ece_xor`` are given below. Its inputs, the BIST start and the
scan inputs among them, are on its west edge, and its outputs, the delta
buses, the BIST results and the scan outputs, on its south edge.

=================== ===== ====== =========================================================================
Port                Dir   Width  Description
=================== ===== ====== =========================================================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronized core reset
``scan_en``         in    1      scan enable
``scan_in``         in    4      chains 4 to 7
``scan_out``        out   4      chains 4 to 7, tied low in RTL
``in_valid``        in    1      a beat (ingress or merge) leaves the hold stage
``in_first``        in    1      first beat of a granted chunk, read the schedule and hold the word
``in_pass``         in    1      load merge beat, output ``in_new`` unchanged on all four buses
``in_profile``      in    2      valid with ``in_first``
``in_column``       in    4      valid with ``in_first``
``in_old``          in    256    old data
``in_new``          in    256    new data, or the load beat
``cfg_valid``       in    1      one-cycle pulse, write ``cfg_data`` into staging word ``cfg_word``
``cfg_word``        in    3      staging word, 7 also writes the eight words to the SRAM
``cfg_addr``        in    6      schedule entry
``cfg_data``        in    32     staging word data
``bist_start``      in    1      one-cycle pulse
``bist_done``       out   1      0 from the cycle after a start pulse, rises 20N + 3 cycles after the
                                 cycle of the pulse, with N the words of the engine's macros (N = 64,
                                 1,283 cycles), then 1 until the next start, 0 after reset
``bist_fail``       out   1      valid with ``bist_done``
``delta0..delta3``  out   256    delta of parity p on ``deltap``
=================== ===== ====== =========================================================================

The cycle timing is given below, with ``T`` the cycle in which a beat is at
the ``in_`` ports, which is cycle 2 of the pipeline.

============ ======================================================================
Edge         Event
============ ======================================================================
end of T     ``in_`` ports registered (pipeline cycle 2)
end of T+1   schedule SRAM read on a first beat, delta register (old XOR new)
end of T+2   word AND delta and XOR tree into the output register
during T+3   ``delta0`` to ``delta3`` at the output ports
============ ======================================================================

The outputs are don't-care in cycles that carry no beat. A write with
``cfg_word`` = 7 writes the eight staged words, including the word of that
same pulse, to entry ``cfg_addr``. The SRAM is never read and written in
one cycle, because a schedule write is accepted only while ENABLE is 0, and
a first beat's read follows its grant by two cycles.

5.2 ece_slice
-------------

The ports of ``ece_slice`` are given below. Every port is on its south edge.

=================== ===== ====== =========================================================================
Port                Dir   Width  Description
=================== ===== ====== =========================================================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronized core reset
``scan_en``         in    1      scan enable
``scan_in``         in    4      four chains of this instance
``scan_out``        out   4      four chains of this instance, tied low in RTL
``ctl_valid``       in    1      operation valid
``ctl_op``          in    2      1 UPDATE, 2 READ, 3 CLEAR, 0 unused
``ctl_slot``        in    3      slot
``ctl_beat``        in    7      beat
``delta``           in    256    data of an UPDATE, exactly two cycles after its ``ctl_`` ports
``rd_valid``        out   1      READ data valid
``rd_data``         out   256    beat value, zero where the beat's valid bit is clear
``bist_start``      in    1      one-cycle pulse
``bist_done``       out   1      as in ``ece_xor``, with N = 256 (5,123 cycles)
``bist_fail``       out   8      bit k for macro k
=================== ===== ====== =========================================================================

The cycle timing is given below, with ``T`` the cycle in which an operation is
at the ``ctl_`` ports, which is cycle 5 of the pipeline in ``u_slice3``.

============ ======================================================================
Edge         Event
============ ======================================================================
end of T     ``ctl_`` ports registered
end of T+1   bank ``ctl_beat[0]`` read, valid bit read, and set for an UPDATE
during T+2   ``delta`` at the port
end of T+2   delta registered, old parity registered
end of T+3   write register (old XOR delta), ``rd_valid`` and ``rd_data`` registered
during T+4   ``rd_valid`` and ``rd_data`` at the ports
end of T+4   bank write
============ ======================================================================

A CLEAR at ``T`` makes the slot's valid bits read as clear for every
operation at ``T+1`` or later. An operation at ``T`` on the slot and beat of
an UPDATE at ``T-2`` takes that UPDATE's write register as its old parity,
and operations one cycle apart never name the same beat. The bank word
address is {slot, beat[6:1]}. The depth select is ``slot[2]`` and the
address inside the macro {``slot[1:0]``, ``beat[6:1]``}.

6 Requests that meet
====================

This section gives the outcome wherever requests can meet on one address or
resource, or states that their order is free. "Cycle parity" and the hold
conditions are those of the design specification, sections 4.3 and 5.2.

6.1 Same stripe back to back
----------------------------

Chunks with versions v and v + 1 of one stripe, sent back to back, are both
granted with no gap. The expected version advances when v is granted, and
v + 1's writes trail v's by 128 cycles. Both complete with error 0, in
order. The parity is the XOR of both deltas in either case.

A chunk whose version is not the expected one is dropped. A replay of v
after v has been granted, whether the stripe is still resident or has been
evicted, completes with error 1 and changes nothing. The version held in the
record of an evicted stripe is the one that was expected when it was
flushed.

6.2 Load and flush of one stripe
--------------------------------

A load of a stripe is issued only after every flush beat of that stripe,
including the record beat, has been accepted on ``fl_``. The controller must
serve the load after those beats (integration notes, section 2), so the
loaded parity and record equal the flushed ones. Loads and flushes of
different stripes meet at no address, and their order is free.

6.3 A hit on a stripe being flushed
-----------------------------------

A chunk whose stripe is resident in a slot that is being flushed waits in
the hold stage until the flush's record beat is accepted. It then proceeds
as a miss, loading the record and parity that the flush wrote, and its delta
is applied to them. No flush starts while a granted chunk of its stripe is
unreleased. When a chunk's first beat and the decision to flush its stripe
fall in the same cycle, either may go first. Both orders give the same
parity, versions and completions, and the testbench must accept either.

6.4 Misses and free slots
-------------------------

First beats are decided in the order in which they reach the hold stage, so
of two misses that need the last clean free slot, the earlier takes it. The
later one waits (hold condition 4) while a releasable slot is flushed. Which
releasable slot is flushed, and which slot index a miss takes, are free. A
testbench checks the DRAM contents and the completions, not the slot
choice.

6.5 Merges and deltas on one beat
---------------------------------

A chunk of a stripe whose loads are still being merged is granted at once.
Its deltas and the loaded parity meet on the same beats in either order,
because both are added with XOR into a beat that reads as zero until it is
first written. The order is free and the result is the loaded parity XOR
every granted delta.

6.6 Two operations on one slot beat in the read-to-write window
---------------------------------------------------------------

Operations on one beat are never one cycle apart, because of the parity
rule. Two cycles apart, the later operation takes the earlier UPDATE's
write register as its old parity (forwarding), so it sees that update. Four
or more cycles apart, it reads the written bank. Every UPDATE and READ
therefore sees every UPDATE emitted before it.

6.7 Profile write during traffic
--------------------------------

A write to SCHED_ADDR or SCHED_DATA0..7 while ENABLE is 1 is refused with
``apb_slverr`` and changes nothing. With ENABLE at 0, a chunk that is still
open keeps the word that it read at its first beat. Chunks granted after
ENABLE is set again use the new entries.

6.8 Base and epoch writes during traffic
----------------------------------------

A write to EPOCH or to a base register while ENABLE is 1 or STATUS.IDLE is 0
is refused with ``apb_slverr`` and changes nothing, because a changed epoch
would discard the data of outstanding loads and a changed base would split
a stripe's requests across two regions. Reads are always allowed.

6.9 BIST start while busy
-------------------------

A write of 1 to BIST_CTRL.START is refused with ``apb_slverr`` while
STATUS.IDLE is 0, ENABLE is 1 or a run is active, and nothing changes.
During a run, ``ing_ready`` stays low, because ENABLE is 0 and setting it is
refused. After the run every slot is FREE, and the schedule must be
reloaded before ENABLE is set.

6.10 Drain
----------

After a write of 1 to CTRL.DRAIN, ENABLE is 0 and no chunk is granted. The
open chunk finishes, outstanding loads are merged, every dirty slot is
flushed and every clean slot is freed. DRAINING reads 1 until every slot is
FREE. IDLE reads 1 once, in addition, no beat is held or in the pipeline and
every completion has been accepted, so IDLE stays 0 while ``cpl_ready`` is
held low or a first beat is held. No chunk is granted while a drain runs,
even if ENABLE is set again during it. The order in which slots are flushed
is free.

6.11 Core reset in mid-traffic
------------------------------

From the clock edge at which the core reset branches assert, three edges
after ``rst_n`` falls, ``ing_ready``, ``ld_ready``, ``fl_valid``,
``cpl_valid`` and ``ld_req_valid`` are low, and no core port transfers. A
transfer in an earlier cycle is complete. The engine loses what the design
specification, section 2.3, lists. The DRAM holds whole beats only. An APB
access during the reset completes with ``apb_slverr``. An access already in
flight when the reset asserts, or whose setup phase begins during the reset,
completes either with ``apb_slverr`` or normally, and in both cases the
registers then hold their reset values. An access that completes normally
was performed before the reset.

6.12 APB reset in mid-traffic
-----------------------------

From the ``pclk`` edge at which the synchronized APB reset asserts,
``apb_ready`` is low and the access in flight is abandoned. A write in
flight may or may not have been performed in the core domain. Traffic on
every core port continues unchanged, and no other register changes.

6.13 Access in the first cycle after a reset
--------------------------------------------

In the first cycle after a core reset ends, ``ing_ready`` is 0 and stays 0
until ENABLE is set, so a first beat offered then is not accepted. It is
accepted from the first cycle after ENABLE takes effect. ``ld_ready`` is 0
in the first cycle and rises one edge later, at the fourth ``clk`` edge
after ``rst_n`` rises, so a load beat offered in the first cycle is
accepted in the second and discarded. ``fl_valid``, ``cpl_valid`` and
``ld_req_valid`` are 0. An APB access that begins before the exchange of
section 3.1 has ended, or within two ``pclk`` cycles after the reset ends,
completes either with ``apb_slverr`` or normally. Once one
access has completed normally, every later one does until the next core
reset. While ``pclk`` is stopped the exchange of section 3.1 waits, so the
first access after ``pclk`` restarts may complete with ``apb_slverr``.

In the first ``pclk`` cycle after an APB reset ends, an access completes
normally, with the value held in the core domain.

After a BIST run, ENABLE is 0, so a first beat is refused until software sets
ENABLE. The same holds after a drain.

6.14 A load beat with a stale tag
---------------------------------

A load beat whose tag is not that of the oldest outstanding request of the
current epoch is accepted (``ld_ready`` stays high for it) and discarded. It
changes no slot, no version and no count. This covers beats of requests
issued before a core reset, which carry the old epoch, and beats with no
request outstanding. A controller that returns beats out of request order
has its beats discarded in the same way, and the engine then waits for them
without end.

6.15 Completion port held low
-----------------------------

While ``cpl_ready`` is low, ``cpl_valid`` and ``cpl_data`` hold. Four
completion entries are reserved at the grant or drop decision, so at most
four chunks can be granted or dropped whose completions have not been
accepted. The next first beat then waits in the hold stage (hold condition
2). Releases
and flushes of the accepted chunks continue. No completion is lost or
reordered.

6.16 Load and flush ports held low
----------------------------------

While ``fl_ready`` is low, the flush FIFO fills and no further READ is
issued, so the flush and any miss waiting for a clean free slot wait. Hits
and drops continue. While ``ld_req_ready`` is low, load requests wait in
order, and a miss waits for its record. While a granted chunk streams,
including any gap that the host leaves in it, merges are deferred and
``ld_ready`` drops once six beats are held, five in the merge entries and
one in the port register. No data is lost in any of these cases.
