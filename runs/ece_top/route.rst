.. ============================================================================
.. route.rst
.. Top placement for routing: channel, bus stages and load queue
.. ============================================================================

Top: placement for routing
==========================

This record follows ``cts.rst``, whose last global route of the top
overflowed by 14,304 in the channel under the northwest row. Each build
below was judged by a global route of a scratch copy of its database
(layers M2 to M7, 3 threads, stopped during the router's extra
iterations), with the congestion report drawn over the partitions by
``scripts/congestion_map.py``: red for horizontal and blue for vertical
overflow. A report holds at most 10,000 cells of each direction. The top
is not routed in this record.

Channel rows cut
----------------

The channel under ``u_xor`` and ``u_slice0`` lost its rows, and a new hook
(``flow/ece_top/rows.tcl``) moved each cell far from any row to the
nearest row before each legalization. Legalization failed:

.. code-block:: text

   [INFO FLW-0925] Moved 4389 cells off the rows to the nearest row, at most 179.4 um.
   [INFO DPL-0034] Detailed placement failed on the following 204 instances:
   [ERROR DPL-0036] Detailed placement failed.

All 204 lay at the notch strip's west end (x 245 to 265 um, y 225 to
235 um): repair buffers of the long nets along the channel, whose nearest
row was there. The hook now moves only cells more than 20 um from every
row and leaves the rest to the legalizer.

Soft blockage over the channel
------------------------------

The channel kept its rows under a soft blockage, which global placement
honours and the legalizer ignores. No named register of the top was left
in the channel (it had held 347 flush queue entries and 511 delta stage
registers), and placement passed with 2,204 cells moved to rows (at most
207.7 um). Placed setup fell to -208.5 ps (TNS -23,018 ps) and the tree
stage ended at -501.6 ps: the load port's nets between the notch strip and
the west strip, with no cell allowed between, ran through the south strip
(one path from ``u_load_port.credit[0]`` at (219, 36) up to (323, 228),
back to (189, 38) and up the west strip to (8, 304), with single wire
stages of 126, 186 and 96 ps). Hold after repair was -55.3 ps (7,343 hold
buffers).

The first scratch route of that tree read no overflow, but it was not
valid: the top's first ``fastroute.tcl`` set the layer adjustments
without the layer range, and since the floorplan stage stores the range in
the database, the router used M8, M9 and the pad layer (7.7% of M8). The
file now sets the range as the platform's does. With M2 to M7 the route
was still in its extra iterations after 18 minutes; the report of its
tenth iteration:

.. image:: grt_channel_blocked_congestion.png
   :width: 60%

Traced nets: the delta stages had gone to the west strip beside the XOR
partition's pins (``u_delta3_stage_a`` 185 of 256 registers there,
``u_delta1_stage`` 120), so each delta bus ran down the 15 um strip twice,
and the notch strip's nets spread over ``u_slice3``.

Delta stages held in the south strip
------------------------------------

The soft blockage now allows 20% density, and each delta stage register
is held before global placement in the south strip under its slice's pin
of the same bit (``flow/ece_top/bus_stages.tcl``), as the plan places the
bus pipeline; the first stage of the far bus is spread over x 120 to
200 um. Placed setup was -335.7 ps (TNS -11,822 ps; worst
``u_csr.u_regs.parity_base_low[12]`` to ``u_load_port.ld_req_addr[34]``).
The notch area cleared, but 17,187 overflow remained (fifth iteration's
report):

.. image:: grt_stages_south_congestion.png
   :width: 60%

The nets over ``u_xor`` and the west half of ``u_slice1`` run from
repeaters in the channel to the ingress in the west strip, for example
``net21032`` from ``place21033`` at (115, 234) to ``_30914_`` at (11,
274): the merge data from the load queue, which placement had set beside
the ingress, beside the delta bus to ``u_slice0`` (``delta_bus[812]``
from (35, 238) to (210, 238)).

Load queue held in the south strip
----------------------------------

The load port's queue registers (540) were then held in the south strip
under ``u_slice2``, where the plan puts the load and flush arbiter, so
that the merge data would run down over the slices, along the south strip
and up the west strip. That is the committed flow. Placement moved 2,614
cells to rows (at most 105.4 um) and ended at -219.1 ps (TNS
-17,720 ps). The tree stage ended at -358.7 ps setup (an ingress clock
gate's enable, ``u_ingress.u_new_gate.u_icg_copy84``) and -99.1 ps hold
after repair, with port registers from -31.6 to +162.8 ps about the mean
at SS. Global routing of the placement still overflowed, by 19,707 in the
fifth iteration's report, now mostly vertically in the west strip between
y = 60 and 190 um and horizontally over ``u_slice1`` beside it:

.. image:: grt_queue_south_congestion.png
   :width: 60%

Of the nets that join the west strip above y = 150 um to the area below
y = 100 um, 340 in all, 102 come from the ingress head registers
(``u_ingress.head_new``), 87 from its XOR input registers, 75 from
``u_xor`` and 20 from the APB write data. The strip's own cells and its
580 ingress pins take most of its vertical tracks, so the 15 um west
strip does not carry this traffic in this placement.

Port line trial
---------------

A line of its own from the clock pin to the late port registers, built
like a partition feed with one leaf buffer for each 16 sinks, was tried on
the previous tree database: 297 clock sinks were late, and with the line
their registers spread from -104.2 to +289.8 ps about the mean, since the
sinks lie along 400 um of the west strip and the leaves drove long wires.
It was taken back.

Open
----

Not reached: a top global route without overflow, the top's detailed
route, GDS, sign-off run, flat timing and the scan shift, four-state and
BIST runs on a final top netlist. The next builds need the west strip's
vertical demand cut (its width, or the ingress interface's routes over
``u_xor``) before the tree and the load port's paths are worth tuning.
