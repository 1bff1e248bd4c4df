Partitions: scan outputs and scan enable after placement
========================================================

Both partitions take the same scan insertion script, so this record
covers the parity slice and the XOR partition.

Scan outputs unknown after reset
--------------------------------

A four-state simulation of the scan-inserted netlists found every
``scan_out`` port unknown in functional mode after reset. The last flop of
each chain has no reset, and its output went straight to the port through
a buffer.

Each ``scan_out`` port is now driven by an AND2 (``scan_out_gate_k``) whose
other input is the ``scan_en`` port net, so the port is held low whenever
shift is off. The gates are added after port buffering, in the hook after
detailed placement, and the ``scan_en`` port net is kept from repair so that
the gates stay on the port itself, where the shift simulation traces them.
The placement checks now also fail a chain whose output is not gated.

The shift simulation passed on the placed slice with the gates in:

.. code-block:: text

   chain  length  latches  inverts  compared  mismatches  result
       0     469        0      yes       488           0  pass
       1     469        0      yes       488           0  pass
       2     469        0      yes       488           0  pass
       3     470        0       no       487           0  pass
   5 passed, 0 failed

Scan enable left unbuffered
---------------------------

The first timing report after the clock tree showed 1,893 slew violations
in the slice and 2,362 in the XOR partition, all of them ``SE`` pins:

.. code-block:: text

   Pin                                   Limit   Slew  Slack
   old_parity[168]$_DFF_P_/SE            320.0 20316.1 -19996.1 (VIOLATED)

Port buffering skips an input under case analysis, and the functional
constraints hold ``scan_en`` at 0, so every ``SE`` pin stayed on the port net
(1,888 loads in the slice) with a slew of 20 ns, twice the shift period.
Repair also leaves such a net alone, and the port net had meanwhile been
kept from repair for the output gates.

After the tree, every load of the port net except the output gates moves
behind ``scan_enable_buffer``. The repair of the enable with ``scan_en``
free found nothing to do in the clock tree session, so it runs again in
the hook ahead of global routing, on the database as read:

.. code-block:: text

   [INFO FLW-0913] Slew violations with scan_en free: 1890.
   [INFO RSZ-0038] Inserted 37 buffers in 1 nets.
   [INFO FLW-0914] Slew violations after repair: 1.

The following table gives the slew violations in the timing reports of the
clock tree stage and of global routing.

===============================  ===============  ===============
Figure                           Clock tree       Global route
===============================  ===============  ===============
Slew violations, slice           1,889            0
Slew violations, XOR partition   2,362            6
Worst ``SE`` slew, slice         20,316 ps        within limit
===============================  ===============  ===============

Output gate behind the port buffer
----------------------------------

The first sign-off run of the slice failed the port buffer rule on the gated
outputs:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
   scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The gate now goes ahead of the port's buffer instead of after it, and the
stage checks follow the port back through its buffers to the gate.
