=======================================
Cividale-ECE integration notes
=======================================

1 Engine in the NIC
===================

The NIC holds two Cividale-ECE engines, one for each 200GbE port. Each engine
sits in an L-shaped outline around its DDR5 controller and has its own
ports, clocks, resets and registers. Its ports, formats and registers are
specified in the interface specification.

2 DDR5 controller
=================

2.1 Conditions
--------------

The engine relies on the following conditions of its DDR5 controller. They
are not checked by the engine, and a controller that breaks one of them
either corrupts parity or stops the engine.

1. Load data is returned in request order. The 128 beats of a parity request
   come in beat order, and the beats of two requests do not interleave.
2. Every load beat carries the tag of its request on ``ld_tag``, unchanged.
3. A parity request returns exactly 128 beats and a record request exactly
   one.
4. A load is served after every flush beat that the controller accepted
   earlier to the same address (read after write).
5. Every flush beat is written whole, at its own ``fl_addr``.
6. ``fl_ready`` does not wait for the engine to accept load beats.

The engine may hold ``ld_ready`` low for long periods, for example while a
chunk streams and its merge buffer is full. The controller keeps the beat
and its tag on the port until it is accepted.

2.2 Clock and timing
--------------------

``clk`` is the controller's half-rate clock (1.1 GHz for DDR5-4400), so the
load and flush ports are synchronous. The controller's side of each port has
365 ps of the 909 ps period, and the engine's side the rest. The flush pins
are on the notch's horizontal edge, at its west end, and the load pins on
the notch's vertical edge, in its upper 51 um above ``u_slice0``. Nothing
of the engine enters the controller's quarter below M8.

3 DRAM layout and version records
=================================

Each stripe takes 16 KiB of parity at PARITY_BASE + stripe x 16 KiB, with
parity ``p`` at offset ``p`` x 4 KiB, and one 32-byte version record at
RECORD_BASE + stripe x 32. Bits 15:0 of a record hold the stripe's next
expected version, and the rest of the beat is zero.

Software writes every stripe's record, and its initial parity, when it
creates the stripe, before any chunk of that stripe is sent. The record
holds the first version that the host will send. After that the engine owns
the stripe's parity and record, and writes them only in flushes. Software
writes them again only while the engine is idle (STATUS.IDLE = 1), for
example when it rebuilds parity after a core reset.

4 Host protocol
===============

The host sends chunks on the ingress port under these rules:

1. A chunk is always 128 beats, and its first beat carries ``ing_first`` and
   the descriptor.
2. A first beat while a chunk is open, with fewer than 128 of its beats
   sent, is a protocol error. The engine does not handle it, and its outcome
   is not defined.
3. Gaps (``ing_valid`` low) are allowed between any two beats. A gap in
   mid-chunk can cost one cycle more for the beat after it.
4. The versions of one stripe are sent in order. A chunk whose version is
   not the stripe's next expected one completes with error 1 and changes
   nothing.
5. Completions are returned in chunk order, with the descriptor's tag. A
   completion with error 0 means that the chunk's deltas have been written
   to the buffered parity.
6. A core reset loses every chunk without a completion. The host resends
   those chunks after software has rebuilt the affected stripes.

5 Software sequences
====================

5.1 Bring-up
------------

After both resets have ended, software brings the engine up as follows:

1. Read ID until the read completes without ``apb_slverr``, because the APB
   side learns of the end of the core reset through a synchronizer.
2. Write PARITY_BASE_LO, PARITY_BASE_HI, RECORD_BASE_LO and RECORD_BASE_HI.
3. Write EPOCH with a value of its choice and keep that value.
4. Load the four code profiles. For each of the 64 entries {profile,
   column}, write SCHED_ADDR, then SCHED_DATA0 to SCHED_DATA7, SCHED_DATA7
   last because it writes the entry.
5. Write CTRL.ENABLE = 1.

The stripes' records and initial parity must be in DRAM before their first
chunk is sent.

5.2 After a core reset
----------------------

A core reset clears the bases, EPOCH and ENABLE, and loses the buffered
parity of every open stripe. Software recovers as follows:

1. Read ID until the read completes without ``apb_slverr``.
2. Write the four base registers again.
3. Write EPOCH with a new value, different from the epochs of the requests
   that the controller may still owe. A value may be used again only after
   the controller has returned every request issued under it. The engine
   has at most 8 requests outstanding (up to 1,024 beats), so the
   controller states its worst-case time to return them, and software
   spaces the resets that would reuse a value by at least that time. The
   next value modulo 4 after the one last written is enough when no more
   than three core resets fall within that time.
4. Rebuild the parity of every stripe that may have been open, which is
   every stripe with a chunk sent since the last completed drain. Software
   computes the parity from the data and writes it, and writes the stripe's
   record with the next version that the host will send.
5. Reload the profiles only if the reset interrupted a profile load or a BIST
   run, because the schedule SRAM keeps its contents across a core reset.
6. Write CTRL.ENABLE = 1.

5.3 After an APB reset
----------------------

An APB reset abandons the access in flight, and its write may or may not
have been performed. Software repeats that access. Every write of the
register map can be repeated without harm, except that a repeated BIST start
is refused while the first one runs.

5.4 Changing a profile
----------------------

Software writes CTRL with ENABLE = 0, loads the entries as in section 5.1
step 4, and sets ENABLE again. A chunk that is open when ENABLE clears keeps
the word that it read at its first beat. Writes to the schedule are refused
while ENABLE is 1.

5.5 BIST
--------

A BIST run needs an idle engine, and it overwrites every macro. Software
follows the procedure of the interface specification, section 4.7: it
stops the host from starting chunks and waits until every chunk that the
host has sent has completed, drains the buffer, waits for STATUS.IDLE,
clears ENABLE, starts the run, polls BIST_STATUS.DONE with a timeout of its
own, reads the results and reloads the 64 schedule entries before it sets
ENABLE again. The host must stop first, because a first beat held at the
hold stage keeps IDLE at 0 for as long as ENABLE is 0.

The buffer holds no stripe after the run, so the next chunk of every stripe
is a miss, which loads its parity and record from DRAM.

6 Power supply
==============

The IR-drop figures of the engine hold only with the following supply. VDD
and VSS reach M9 through bumps at a 50 um pitch for each rail over the
engine's outline, and each bump is a 16 um pad over the M9 straps. From the
outline's lower-left corner, VDD bumps stand at (25 + 50i, 25 + 50j) um and
VSS bumps at (50 + 50i, 50 + 50j) um. The 70 VDD and 56 VSS bumps whose pads
lie inside the L are used. Sign-off takes each bump as three source points
on each M9 strap of its net under the pad, two or three straps at the
mesh's 6.25 um pitch. The chip's bump plan must provide at least this, and a sparser plan needs
the top's IR check to be run again with it.

The engine's 33 macros draw about 102 mW at 1.1 GHz. The power of the logic
comes from sign-off's power check at the workload's activity, and is entered
in the design specification, section 12, from that run.

7 Clocks and resets
===================

``clk`` is taken from the controller's half-rate clock, so that the load and
flush ports are synchronous to it. ``pclk`` is a 100 MHz APB clock with no
relation to ``clk``. ``pclk`` may stop while no APB access is in progress.
The core domain runs without it, and only the exchange that follows a core
reset waits for it (interface specification, section 3.1). Both resets are
asynchronous at the pins and are synchronized inside the engine, and either
can be asserted alone. Every flop resets synchronously, so a reset pin must
be held low for at least four cycles of its own clock, with that clock
running. In normal operation ``test_mode`` and ``scan_en`` are tied low.

8 Hand-off views
================

The Makefile builds the views below for each level (``ece_xor``,
``ece_slice`` and ``ece_top``) from that level's signed-off database.

============ ==================================================================
View         Content
============ ==================================================================
GDS          layout of the level, macros and standard cells included
LEF          abstract with pins, blockages and power pins
Liberty      timing model of the level's ports at the sign-off corners
netlist      scan-inserted gate-level Verilog
SPEF         extracted parasitics of the routed level
SDC          constraints for each mode (``func``, ``bist``, ``scan_shift``)
============ ==================================================================

The hand-off also contains the port budgets (design specification, section
13), the pin plan (interface specification, section 1, and design
specification, section 11) and the BIST register map (interface
specification, section 4).
