Ulundi-RCU integration notes
============================

The RCU is handed over as one flat hard block on the ASAP7 kit with the
seven-layer stack (M1 to M7). The die is 367.632 x 185.760 um and the core
365.472 x 183.600 um, fixed at RTL freeze. The die carries 24 instances, four
per HBM3 stack. Each one sits between eight pseudo-channel ports of its
memory controllers on the west and a compute tile on the east, with its APB
port, clocks, resets and test pins on the north.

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
   * - supply
     - ``VDD``, ``VSS``
     - top
     - M7
     - 60 feed points

Pins are spread evenly over each edge, 2 um clear of the corners, in the
order of the cells that they serve. The west edge offers about 3,780 M4
tracks for its 1,234 pins and the east edge the same for 1,043, so a pin
stands about every 3.1 tracks on the west and every 3.6 on the east. The
chip's wiring to the ingress and drain buses should arrive in the pin order
of the LEF. Since release 1.4 the floorplan places every pin on the shape
that ``flow/pin_table.txt`` gives it, a table written from release 1.3's
abstract, so the pins of release 1.3 hold whatever the netlist. The
floorplan check and the views check compare the layout and the abstract
with that table. The block uses every layer up to M7 for its signals and grid, and
the stack has nothing above M7, so no chip wiring crosses the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 714 ps (1.4 GHz)
     - core, every port but APB
   * - ``pclk``
     - 5.0 ns (200 MHz)
     - APB, asynchronous to ``clk``

Setup uncertainty is 20 ps and hold uncertainty 8 ps in the block's
constraints. The only crossings between the two clocks are inside the APB
bridge, so the chip needs no timing relation between them. Each clock drives
a propagated tree inside the block, and the Liberty models carry its
insertion delay at each corner.

The block's worst hold slack inside it is +6.1 ps at FF in func and
+6.1 ps in shift (sign-off record run r17 of release 1.2, against
+2.3 ps in release 1.1). The flow repairs hold last on the same extraction
that sign-off uses, to 6 ps. A chip that times the block flat, with its own
clock driver at ``clk`` and its own neighbours' coupling, can read that
margin a few picoseconds lower than the block alone reads it, and should
check hold inside the block at FF before it relies on the models alone.

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted
asynchronously and released through synchronizers inside the block, so the
chip may release them at any time, alone or together, in any order. The
*Ulundi-RCU interface*, section Resets, gives the minimum length of each,
what each clears and the clocks that must run meanwhile.

The handshake outputs (``in_credit``, ``desc_ready``, ``release_valid``,
``drain_row_valid``, ``drain_row_error``, ``apb_pready``, ``apb_pslverr``)
fall through the asynchronous clear of a reset synchronizer, without waiting
for a clock edge. ``apb_pslverr`` also rises that way when ``rst_n`` falls
while ``apb_pready`` is high. The block's constraints do not bound that
delay. A neighbour must take the reset as its own and not rely on these
outputs changing before its next edge.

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
     - ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = ``presetn`` = 1
     - both at 10 ns

There are 17 scan chains, 16 on ``clk`` and 1 on ``pclk`` (``scan_in[16]``,
``scan_out[16]``). ``test_mode`` connects the reset pins in place of the
reset synchronizers. The chains invert, because the kit's scan flop has only
an inverted output.

Port timing budgets
-------------------

The budgets below are the delays outside the block in the functional mode.
An input delay is the time after the clock edge at which the input arrives,
and an output delay is the time before the next edge that the receiver
needs. Both are referred to the mean clock arrival at the block's port
registers. In the hand-off constraints this reference is the clock pin of
the register nearest that mean at both SS and FF (``-reference_pin``).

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
   * - scan (``func``)
     - 286 ps (``clk``), 2.0 ns (``pclk``)
     - 286 ps (``clk``), 2.0 ns (``pclk``)

Every port has a minimum delay of zero on both sides. The block meets hold
on an input that changes right at the reference edge, and it holds every
output for the 8 ps of hold uncertainty after that edge. Any further hold
that a receiver needs must come from the chip's own wiring or buffers.

Every port on a budget, but ``drain_req_*``, meets the delay cell HB4xp67
at its pin in place of a plain buffer, so that the block covers its own
hold from the reference edge. The pin capacitance and the arcs of the
Liberty views include it.

Because the budgets count from the clock arrival inside the block and not
from the ``clk`` pin, the chip must allow for the block's clock tree. The
Liberty models carry the tree as clock tree paths of the ``clk`` and
``pclk`` pins, which a timer applies only to a propagated clock, so the
chip must time the block with propagated clocks. Timed from the pin, each
input must then hold for about the tree's insertion delay after the pin's
edge, and each output changes about that delay plus its clock-to-output
after it. The read-back reports the models' setup and hold with every port
at zero delay from the clock pins, which shows the size of both.

The block was closed with each input driven by a ``BUFx4f_ASAP7_75t_L`` and
each output loaded with 5 fF. The Liberty models and the hand-off
constraints carry no driving cell, because a model written with one adds
the driver's delay to every arc. The chip times the ports with its own
drivers. The models leave out the bounds of the clock crossings, which lie
between registers inside the APB bridge and touch no port arc.

Credits and reset at the ports
------------------------------

The senders take ``rst_n`` as their own credit reset and hold their credit
count at zero while it is low. After ``rst_n`` rises the block owes 8
credits to every port. The first credit pulse is sampled at edge c18,
counted from the first rising edge that samples ``rst_n`` high, and the 8
pulses follow on consecutive cycles. Every sender must be out of its credit
reset by c12. The six cycles between cover the skew between the senders'
reset synchronizers and the block's own.

Across a core reset the senders must discard every return requested before
it, including reads still outstanding in HBM, before descriptors are loaded
again. The block cannot tell such a return from a new one, and it would be
counted into a reloaded tile of the same slot and generation.

The compute tile must keep the drain schedule of the *Ulundi-RCU interface*,
section Drain schedule, which allows at most two requests in a row to one
bank group. A write waits behind the drain's reservations of its bank group,
and only the gaps that the schedule leaves bound that wait, at 23 cycles. The compute tile also drains only slots whose
release it has sampled, expects each row 8 cycles after its request, and
sends no request for a slot after the one with ``drain_req_last`` until the
slot is released again.

The descriptor loader holds ``desc_valid`` and ``desc_data`` until it samples
``desc_ready`` high, issues the HBM reads of a tile only after its descriptor
transfer has completed, and keeps the tiles of armed slots apart in the
store.

Supply
------

* The chip feeds VDD and VSS at M7 points on a 50 um array, with VSS offset
  from VDD by half a pitch in x and y. The array is centred on the die, and
  each point is moved onto the nearest crossing of an M7 and an M6 strap of
  its net. That gives 32 VDD and 28 VSS points.
* These points are the only supply pins of the LEF. Each is a square of
  M7 strap width on the strap. The straps themselves lie under the M7
  obstruction.
* The block's grid runs from the points through M7, M6 and M5 straps to
  the cell rails on M1 and M2 and the SRAM supply stripes on M4.
* The block's static drop, from the feed points to any instance, is kept
  within 3% of the supply (21 mV at 0.70 V) per rail, with 2.0 mW per SRAM.
  The chip's drop down to the feed points adds to it, so the chip must share
  its own limit out between its grid and the block's 3%.

Memories
--------

The 16 SRAMs are the kit's ``fakeram_256x128``. The kit gives them as
abstracts only: the GDS holds each as an empty cell at its place, DRC and
LVS treat it as a black box, and the LEF of the SRAM is what the block's
routing respects.

Their Liberty is typical only. The block's constraints derate it by 10% at
every corner, and the hand-off SDC keeps that derate, but every timing
figure through an SRAM is an estimate, at SS and FF alike. This holds for
the netlist and SPEF views and for the block's own sign-off. In the Liberty
models it concerns the internal closure only, since every port is
registered and no port arc passes an SRAM.

Each SRAM clock pin gets a buffer of its own, tapped early from the register
tree. The SRAM needs 50 ps of input hold at every corner, against about
22 ps of clock-to-output of its input registers at FF, so the tree clocks the
SRAMs 45 ps ahead of those registers at FF. The lead is larger at SS. Its
measured value for each layout is in the runs record. The lead that is
needed rests on the hold time of the typical-only view, so it is an estimate
too.

What the block leaves out
-------------------------

* Pads, level shifters and power switches. The block has one supply.
* Clock generation and the synchronization of the resets into the chip's
  own domains. The block synchronizes both resets for itself.
* Scan compression and SRAM self-test. The 17 chains go to the tester
  directly.
* SRAM layouts. The kit has none, so the GDS holds empty SRAM cells.
* Any layer above M7, and any wiring of the chip across the block.

Technology set-up
-----------------

The technology set-up script is a deliverable, so that the chip reads the
block's views on the same stack. ``make tech`` runs it on the installed kit
(``TECH_KIT``, by default the ASAP7 platform of ``FLOW_HOME``) and writes into
``build/tech``. It derives:

* the technology LEF without M8, M9, V7, V8, V9 and Pad, and without every
  via and via rule that names them. It adds ``RESISTANCE RPERSQ`` to M1 to
  M7 and a resistance to each cut V1 to V6, taken from the platform's own RC
  settings (per-um resistance times minimum width), because the drop
  analysis reads resistance from the LEF.
* the layer limits (signals on M2 to M7, clocks on M4 to M7), with the
  platform's RC of M1 to M7 and V1 to V6 and its wire RC
* the routing tracks without M8 and M9
* the extraction rules cut to seven layers, with M7 taking the kit's
  coupling tables of a top layer
* the KLayout technology and layer properties without the removed layers,
  with absolute LEF paths so that a DEF streams from any folder

The script then reads the derived stack back in a layout session with the
cells and the SRAM, and stops make on any error. A content hash of the
script and the kit files names its stamp, so a changed input reruns it. No
kit file is copied into the repository.

Every kept layer keeps the kit's GDS number, so the kit's KLayout DRC deck
(the platform's ``asap7.lydrc``) runs on the block's GDS unmodified. ASAP7
has no LVS deck of its own. Sign-off's LVS traces the GDS on the kit's layer
numbers, with the SRAM as a black box.

Hand-off views
--------------

``make handoff`` builds every view below from a clean checkout and the
installed kit, writes the grid and drop reports, and reads every view back.
Everything goes into ``build/rcu``. It must be run with the same
``LAYOUT_THREADS`` as the layout, since the thread count enters the stamps of
the layout stages.

.. list-table::
   :header-rows: 1
   :widths: 18 18 28 36

   * - view
     - target
     - files
     - content
   * - database, GDS
     - ``make final``
     - ``final/rcu.odb``, ``final/rcu.def``, ``final/rcu.gds``
     - the routed block, merged with the kit's cell layouts, SRAMs as empty
       cells
   * - LEF
     - ``make views``
     - ``views/rcu.lef``
     - abstract on M1 to M7, signal pins on M4 and M5, VDD and VSS pins at
       the M7 feed points, each used layer obstructed over the die
   * - Liberty
     - ``make views``
     - ``views/rcu_SS.lib``, ``views/rcu_TT.lib``, ``views/rcu_FF.lib``
     - one timing model per corner, each written in a session with only that
       corner loaded
   * - netlist
     - ``make views``
     - ``views/rcu.v``
     - the routed netlist with scan stitched, without taps and fill
   * - SPEF
     - ``make views``
     - ``views/rcu_SS.spef``, ``views/rcu_TT.spef``, ``views/rcu_FF.spef``
     - the routed wires extracted as sign-off extracts them: the kit's
       rules, one model for every corner, so the three files hold the same
       parasitics under the corner's name. The Liberty models and the
       reference pins of the hand-off SDC are computed on them too.
   * - SDC
     - ``make views``
     - ``views/rcu_func.sdc``, ``views/rcu_shift.sdc``
     - the constraints of each mode as plain numbers and reference pins
   * - grid track share
     - ``make grid-report``
     - ``reports/grid_share.txt``
     - share of the M5, M6 and M7 tracks taken by the grid, per layer
   * - static drop
     - ``make ir-report``
     - ``reports/ir.txt``
     - worst drop and instance per rail at 2.0 mW per SRAM
   * - read-back
     - ``make views-check``
     - ``views_check/views_check.txt``
     - the result of reading every view back

The committed constraints take their reference pins from a helper of the
sign-off installation. The hand-off SDC is written after they are applied,
so it holds the chosen pins and plain numbers, with no ``source`` and no
path of this machine.

The drop report takes its power per instance from the power check of the
last sign-off run in ``build/signoff/rcu`` (``signoff run`` with
``--only power`` is enough), with 2.0 mW added to each SRAM. Without one it
spreads a logic power (``IR_LOGIC_MW``) over the cells by area and gives
each SRAM only the 2.0 mW, which reads the drop low. Its first line says
which power it used.

The read-back fails on a missing view, a ``source`` line or an absolute path
in either SDC, a layer above M7 in the LEF or the GDS, or a report that it
cannot parse. It reads:

* the LEF over the seven-layer technology LEF alone, and the three Liberty
  models under a shell that instantiates the block, with the pins of both
  compared
* the netlist, the SPEF and the hand-off SDC of each mode at SS and FF, in
  a fresh timing session with only the kit's Liberty, where any warning
  fails the read, and reports the worst setup and hold slack
* the GDS in KLayout, for its top cell, its layers and a bounding box equal
  to the die

``make views-check-bad`` shows that the check fails on the committed
constraints' form, an SDC that sources the helper by its path.

Up to release 1.3's first ECO layout the views took their parasitics from
the layout tool's own extraction, which reads the gated clock subtrees
faster than the kit's extractor. The read-back then gave setup at SS in
func of -21.7 ps on the release 1.2 layout, where sign-off read +14.3 ps.
The views are written from the kit's extraction since release 1.3, and the
read-back of release 1.4 gives (``make views-check``, record r26):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +13.5
     - +12.4
   * - func
     - FF
     - +166.5
     - +6.0
   * - shift
     - SS
     - +224.2
     - +28.2
   * - shift
     - FF
     - +447.2
     - +8.1

The views drive the ports with no cell, where sign-off drives every input
with ``BUFx4f_ASAP7_75t_L``, so an input path's hold reads lower in the
views. The chip's own driver adds its delay to the path in the same way.

Spare cells
-----------

Release 1.4 carries 86 clusters of spare cells for metal-only fixes after
the base-layer tape-out (see the *Ulundi-RCU plan*, section Spare cells).
Each cluster stands in one row, 6.9 um wide, and holds two ``SDFHx1`` scan
flops, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, two
``INVx1``, an ``INVx2``, a ``BUFx2``, an ``HB1xp67`` and its own ``TIELOx1``
and ``TIEHIx1``, all LVT. Their instances are named
``spare_cNN_MASTER_INDEX`` (``spare_c07_nand2x1_1``, say) and the tie-low
net ``spare_cNN_low``.

* Clusters ``spare_c00`` to ``spare_c36`` stand in three lines in the south
  band, ``spare_c37`` to ``spare_c73`` in three lines in the north band,
  ``spare_c74`` to ``spare_c79`` in the west and east strips, and
  ``spare_c80`` to ``spare_c84`` at the registers of the register unit,
  the arbiter, the completion counters, the drain sequencer and the
  descriptor table. The flops of ``spare_c85``, at the APB bridge, take
  ``pclk``. ``build/rcu/spares/spares.txt`` lists every spare with its
  master, place and tied pins, and ``doc/layout_spares.png`` marks them on
  the layout (``make spare-picture``).
* Every gate input is on its cluster's tie-low net, and every gate output
  is open. The tie-high output is open for a fix that needs a constant 1.
* The spare flops take ``clk`` (``pclk`` in ``spare_c85``) from ungated
  leaves of the tree and ``scan_en``, with D tied low. They sit in the
  chains of their clock like any core flop, so a chain's length includes
  its spare flops, and a spare flop that a fix uses keeps its place in its
  chain. It has no reset, like every scan flop of the design.
* The gates and ties are marked don't-touch in the database and every spare
  is locked, so no later stage moves, sizes, buffers or removes them. A
  metal-only fix must take the same care: the fix's own repair should run
  with the spares it uses freed and the rest kept.
* No spare is in any timing path of the functional mode. In shift the
  spare flops are timed like the other chain links.

Releases 1.3 and 1.4
--------------------

Release 1.3 added the register ``ERR_FIRST`` at APB offset 0x018 (see the
*Ulundi-RCU interface*, section First error) as an ECO on the release 1.2
layout, and release 1.4 implements the same function again from synthesis.
No port, pin, side or timing budget changed in either, and software that
never reads 0x018 sees the block of release 1.2, except that an access to
0x018 no longer ends with PSLVERR.

* The abstract of release 1.4 equals release 1.2's and 1.3's line for line
  but for the writer's header. ``make views-check`` compares its pins with
  the pin table.
* The Liberty models, the netlist, the SPEF and the hand-off SDC are
  renewed from the release 1.4 layout, which is a new placement and tree:
  every internal timing figure changes, the port budgets do not.
* The chains keep their count and ports. Chains 0 to 15 on ``clk`` hold
  1,521 to 1,522 flops each, spare flops included, and chain 16 on ``pclk``
  holds 61, so the tester's patterns change for every chain. The chain
  order is ``build/rcu/cts/chains.txt``.
