.. ============================================================================
.. apb_core_reset.rst
.. APB accesses around a short core reset
.. ============================================================================

Top: APB accesses around a short core reset
===========================================

This record covers two faults of the APB register crossing around a core
reset, the bench runs and bound assertion that show them, and the RTL
change that removes them, including a fault of its first version. The
partitions are not changed.

1 Cause
-------

The APB side learned of a core reset only through its ``pclk`` sample of
the core synchronizer's output. A reset of four ``clk`` cycles (3.6 ns)
can fall between two ``pclk`` edges, and a caught one is seen two edges
later. A write whose setup phase began 0 to 2 ``clk`` cycles before such a
reset was launched at its access phase, reached the register file after
the branches released, and was performed, so CTRL, EPOCH, a base or
BIST_CTRL kept the written value after the reset, or a BIST run started.

Separately, the register file set ``response_error`` in every core reset
cycle. A reset whose register-file branch asserted between the core's
acknowledge of a read and the APB side's capture changed
``response_error`` under that capture, which the crossing waiver for the
response says never happens.

2 Tests
-------

The bench's ``core_reset`` run ends with the new short-reset cases (also
``+test=csr_reset`` alone): writes of CTRL, EPOCH, PARITY_BASE_LO or
RECORD_BASE_LO, and BIST_CTRL with ``rst_n`` falling 3, 2 or 1 ``clk``
cycles before the setup edge or 0, 1 or 2 after it, for 4 cycles, each
followed by reads that must show the reset values, no BIST run and
``ing_ready`` low until ENABLE is set, and STATUS reads with the reset
14 to 38 cycles after the setup edge. The bound assertion
``response_held`` (``tb/ece_tb_asserts.sv``) requires ``response_error``
and ``response_data`` to hold from the acknowledge toggle until the APB
side has taken the response.

On the RTL before the change, the signoff bench failed ``core_reset`` with
26 errors, and the assertion fired in the same run:

.. code-block:: text

   BENCH FAIL CTRL write 00000001, rst_n falling 0 clk cycles after the setup edge: CTRL: register 004 reads 00000001, expected 00000000
   BENCH FAIL EPOCH write 00000003, rst_n falling 2 clk cycles after the setup edge: EPOCH: register 00c reads 00000003
   BENCH FAIL BIST_CTRL write 00000001, rst_n falling 1 clk cycle before ...: BIST_STATUS: register 084 reads 00000004
   Assertion failed in ece_tb.dut.u_csr.u_response_checks.response_held: response error 1 data 00000001
     changed before the APB side took the response (acknowledge 0, taken 1)

3 Change
--------

The register file raises a reset flag two edges after its branch asserts
and declines every request, with an error and without performing it,
until an exchange of the flag that began after the reset has crossed to
``pclk``, been copied into a register on the APB side and crossed back,
and the reset has ended (specification, section 2.3). A long reset
completes the exchange while held, so the first access after it is
performed as before. In reset, ``acknowledge`` and ``response_error``
change only while a request is pending. The flag and its return are new
crossings, listed in the top's sign-off configuration.

The first version of the change let a reset restart the exchange by
dropping the flag for one cycle and waiting for a low return. Two short
resets in a row then broke it: no ``pclk`` edge saw the one-cycle drop,
and the first reset's return, already on its way, was taken as the
second's. A sweep of the second reset's start against a CTRL write in
flight found the write performed after the second reset for ``rst_n``
falling 2 cycles before to 8 after the write's setup edge, with the
second reset 16 to 34 cycles after the first. In the final version a reset
marks its exchange as still to start, an exchange that is open when the
reset begins is completed and its return let fall first, and only the
reset's own exchange releases the hold. While the APB side is in reset it
launches nothing, so an exchange started then counts as the reset's own,
which also gives the handshake a known state from power-up.

4 Results
---------

The table compares the RTL before the change, the first version and the
final version on the same bench runs (signoff bench, all twelve runs, and
``tb/assert_cases.sh``). The back-to-back cases put the second reset 16 to
40 cycles after the first, with ``rst_n`` falling 3 cycles before to 9
after the write's setup edge (117 cases).

================================================= ================= ================= =================
Check                                             Before            First version     Final
================================================= ================= ================= =================
24 writes around one 4-cycle reset, performed     17 (core_reset),  0                 0
after it                                          19 (csr_reset)
STATUS read, reset 14 cycles after setup          completed, read 0 ``apb_slverr``    ``apb_slverr``
back-to-back cases, write performed after the     not run           26 of 117         0
second reset                                                        (core_reset),
                                                                    30 of 117
                                                                    (csr_reset)
bench                                             15 of 16 items    16 of 16 items    16 of 16 items
``response_held``, RTL case (12 runs)             fails in          passes            passes
                                                  core_reset
``response_held``, broken copy (error set in      not built         fires in          fires in
every reset cycle)                                                  core_reset        core_reset
four-state run, RTL                               passes            passes            passes
================================================= ================= ================= =================

On the final RTL every back-to-back case is answered with ``apb_slverr``.
The four-state run also passes on the synthesized top netlist of the
final RTL with both partitions' final netlists (326 core cycles judged, 0
unknown values). The sign-off command's crossings check, run on the
synthesized database of the final RTL by a configuration copy that pointed
its database there (not committed), passes its 14 items and matches the
flag and its return to their new entry in every mode.

A STATUS read performed just after a core reset reads IDLE 0, because the
sequencer sets IDLE only after 15 quiet cycles. The register map now gives
STATUS a reset value of 0 and says when IDLE rises.

5 Not run
---------

Which writes are performed depends on the ``clk``/``pclk`` phase, which
drifts by about 1 ps a ``pclk`` cycle in the bench, so each run covers
about one phase of each case. The back-to-back sweep steps the gap by 4
cycles: on the first version, offsets 1 before to 7 after failed over at
least 10 consecutive gaps at every phase tried, but offsets 2 before and 8
after failed at only a few gaps and were missed by one of the two runs. A
core reset while ``pclk`` is stopped is stated in the interface
specification but not simulated. The bench's gate-level runs of the new
cases wait for the next final top netlist.
