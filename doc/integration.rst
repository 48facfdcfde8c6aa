Ulundi-RCU integration notes
============================

The RCU is a hard block of about 355 x 178 um for the trial outline, fixed at
RTL freeze, built on the ASAP7 kit with a seven-layer stack (M1 to M7). The
die carries 24 instances, four per HBM3 stack. Each one sits between eight
pseudo-channel ports of its memory controllers on the west and a compute tile
on the east, with its APB port, clocks, resets and test pins on the north.

The behaviour at every port is specified in the *Ulundi-RCU interface*. These
notes collect what the chip needs to place, feed, time and connect the block.

Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 10 10

   * - interface
     - ports
     - side
     - layer
     - pins
   * - ingress
     - ``in_valid`` (8), ``in_tag`` (128), ``in_data`` (1024),
       ``in_credit`` (8)
     - west
     - M4
     - 1,168
   * - descriptor
     - ``desc_valid``, ``desc_data`` (64), ``desc_ready``
     - west
     - M4
     - 66
   * - drain request
     - ``drain_req_valid``, ``drain_req_slot`` (5), ``drain_req_row`` (4),
       ``drain_req_last``
     - east
     - M4
     - 11
   * - row data
     - ``drain_row_valid``, ``drain_row_error``, ``drain_row_data`` (1024)
     - east
     - M4
     - 1,026
   * - release
     - ``release_valid``, ``release_slot`` (5)
     - east
     - M4
     - 6
   * - APB
     - ``apb_paddr`` (12), ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata`` (32), ``apb_pstrb`` (4), ``apb_pprot`` (3),
       ``apb_prdata`` (32), ``apb_pready``, ``apb_pslverr``
     - north
     - M5
     - 88
   * - clocks and resets
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - north
     - M5
     - 4
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in`` (17), ``scan_out`` (17)
     - north
     - M5
     - 36

The west edge has about 3,700 M4 tracks for its 1,234 pins, so the pins are
spread over the whole edge at about three tracks each, and the east edge's
1,043 pins likewise. The chip's wiring to the ingress and drain buses should
arrive spread over the edge in the same bit order as the pins in the LEF.
The block uses every layer up to M7 for its own signals and grid, so the
chip must not route over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``clk``
     - 1.4 GHz (714 ps)
     - core, every port but APB
   * - ``pclk``
     - 200 MHz (5.0 ns)
     - APB, asynchronous to ``clk``

Setup uncertainty is 20 ps and hold uncertainty 8 ps in the block's
constraints. The only crossings between the two clocks are inside the APB
bridge, so the chip needs no timing relation between them.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asserted
asynchronously. Each is released through a synchronizer inside the block, so
the chip may release them at any time. Each must be held low for at least
20 ns, alone or together, in any order. ``rst_n`` alone clears the core and
leaves the APB state machine running, and ``presetn`` alone clears the APB
state machine and keeps every core register. The *Ulundi-RCU interface*,
section Resets, gives the full effect of each.

Inside the block ``rst_n`` feeds three ``clk`` synchronizers: one for the
core and one at each edge for the handshake outputs there (``in_credit`` and
``desc_ready`` on the west, ``release_valid``, ``drain_row_valid`` and
``drain_row_error`` on the east). They can release one cycle apart, and
every handshake output stays low for at least two cycles after the core
reset releases.

The handshake outputs fall asynchronously with their reset, through the
clear of a small reset synchronizer at each edge of the block (a flop, a gate
and the output wire). The timer does not time clear-to-output arcs, so the
block's constraints do not bound this delay; a neighbour must take the reset
as its own reset and not rely on the outputs falling before its next edge.

A neighbour can therefore still sample one of them high at the first edge
after its reset falls.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk`` 714 ps, ``pclk`` 5.0 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - both at 10 ns

In shift mode there are 17 scan chains, 16 on ``clk`` and 1 on ``pclk``.
``test_mode`` is static and connects the reset pins in place of the reset
synchronizers. The chains invert, because the kit's scan flop has only an
inverted output.

Port timing budgets
-------------------

The budgets below are the delays outside the block, in the functional mode.
An input delay is the time after the clock edge at which the input arrives,
and an output delay is the time before the next edge that the receiver needs.
They are referred to the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - ingress, credit, descriptor
     - 320 ps
     - 320 ps
   * - drain request
     - 250 ps
     -
   * - row data, release
     -
     - 285 ps
   * - APB
     - 2.5 ns
     - 2.5 ns

The timing views assume every input driven by a ``BUFx4f_ASAP7_75t_L`` and
every output loaded with 5 fF. The ingress and descriptor budgets are wide
because the memory controllers are across the die, and the drain request
budget is tighter because the compute tile is adjacent.

Supply
------

* The chip feeds VDD and VSS at M7 feed points on a 50 um array, with the VSS
  array offset from the VDD array by half a pitch (25 um). The block's M7
  straps run through the points.
* The block's grid runs from these points down through M7, M6 and M5 straps
  to the cell rails on M2 and M1 and the SRAM stripes on M4.
* The block keeps its own static drop within 3% of the supply (21 mV at
  0.70 V) per rail, measured from the feed points, with 2.0 mW per SRAM
  macro. The chip's grid drop down to the feed points adds to this, so at
  the chip level the total limit must be shared out between the levels, and
  the block's 3% is its share.

Hand-off views
--------------

Make builds every view from a clean checkout and the installed kit.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block, merged with the kit's cells, on the seven-layer map
   * - LEF
     - the abstract, with pins, supply feed points and obstructions up to M7
   * - Liberty
     - a timing model per corner (SS 0.63 V 100 C, TT, FF)
   * - netlist
     - the routed Verilog netlist with scan stitched
   * - SPEF
     - the extracted parasitics per corner
   * - SDC
     - the constraints of each mode (``func``, ``shift``)

Figures through the SRAM rest on its typical-only Liberty, derated by 10% at
sign-off, and are estimates. The SRAM has no GDS and is a black box in DRC
and LVS.

Technology set-up
-----------------

The product's stack has no M8 and M9. A set-up script, run by make at build
time, derives the seven-layer technology from the installed kit: the
technology LEF without M8, M9, their vias and via rules, the routing-layer
limits, the extraction rules and the KLayout layer map. Only those layers
are removed, so the kit's DRC and LVS decks apply unchanged. The chip must
use the same derived stack to read the block's views, and the block has no
geometry above M7.

Obligations of the neighbours
-----------------------------

The senders (memory controller return paths):

* take ``rst_n`` as their own credit reset, holding their credit count at
  zero while it is low
* are out of that reset within 12 ``clk`` cycles of ``rst_n`` rising, since
  the first credit pulse can come 16 cycles after it
* send a beat only while they hold a credit
* send each beat index of a tile exactly once
* discard every return requested before a core reset, including reads still
  outstanding in HBM, before descriptors are loaded again

The descriptor loader:

* holds ``desc_valid`` and ``desc_data`` stable until it samples
  ``desc_ready`` high, which happens only when the descriptor is written or
  refused
* issues the HBM reads of a tile only after its descriptor transfer has
  completed
* keeps the tiles of slots in use from overlapping in the store

The compute tile:

* drains only slots whose ``release_valid`` it has sampled
* expects each row 8 cycles after its request
* sends no request for a slot after the one with ``drain_req_last`` until
  the slot is released again
