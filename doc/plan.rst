Ulundi-RCU plan
===============

The RCU is the HBM return coalescer of the training accelerator. The die
carries 24 of them, four per HBM3 stack. Each takes read returns from eight
pseudo-channels, writes every 16-byte beat at its place in a staged 2 KB
tile, and releases a finished tile to the compute tile, which reads it back
as 1024-bit rows at a fixed latency. We build it as one flat block on the
ASAP7 kit with the routing stack cut to M1 to M7, at 1.4 GHz (714 ps).

The ports, registers and every rule seen at them are specified in the
*Ulundi-RCU interface*. The chip-level view is in the *Ulundi-RCU integration
notes*, and the faults found in this plan and their fixes in the
*Ulundi-RCU design review*.

Design
------

A beat enters on one of eight credit-based ports with a 16-bit tag (slot,
generation, beat index). The ingress stage of its port looks up the slot's
base row in a 32-entry descriptor table, computes the bank and bank address,
and queues the beat in an 8-entry FIFO. A conflict arbiter grants at most one
write per bank per cycle, after the banks reserved by the drain. A beat that
loses waits in a two-entry replay queue and retries first. An 8-to-16
crossbar feeds 16 single-port SRAMs of 256 x 128 bits, which hold 64 KB of
tile rows, or 32 tiles of 2 KB.

Per-slot counters count the written beats. When a slot reaches its expected
count it is released to the compute tile, which requests its rows. A row is
read from eight banks in one cycle, put back into lane order and returned 8
cycles after the request. An APB4 slave on its own clock holds the bank hash
mask, the event counters and the error status.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - function
   * - ``rcu``
     - top, instances only
   * - ``rcu_ingress`` (x8)
     - input register, lookup, address decode, 8-entry FIFO of decoded
       beats, two-entry replay queue, candidate choice, owed credit count
   * - ``rcu_desc_table``
     - 32 descriptors and slot states, one write port, nine read ports
       (8 ingress, 1 drain)
   * - ``rcu_arbiter``
     - drain mask, round robin per bank over the 8 ports, grant back to the
       ports
   * - ``rcu_crossbar``
     - one 8:1 mux per bank on the registered grant, bank input registers
   * - ``rcu_bank`` (x16)
     - SRAM wrapper around ``fakeram_256x128``
   * - ``rcu_drain``
     - request register, lookup, bank mask and addresses, reservation, read
       registers, lane permutation, output register
   * - ``rcu_complete``
     - per-slot counters of the beats still needed, release queue
   * - ``rcu_apb``
     - APB4 slave on ``pclk``, request and acknowledge handshake to the core
   * - ``rcu_regs``
     - core-domain registers (hash mask, slot state, counters, error status)
   * - ``rcu_credit_start``
     - start delay of the first credits after a core reset
   * - ``rcu_clock_gate``, ``rcu_sync``, ``rcu_reset_sync``
     - wrappers for the kit's clock gate, the two-flop synchronizer and the
       reset synchronizer
   * - ``rcu_gated_register``
     - data register behind its own clock gate, without reset

Pipeline
--------

Ingress, for a beat on the pins in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - I0
     - ``in_*`` captured in a register next to the west pins
   * - I1
     - descriptor lookup (base row, generation, state, count) and the beat
       checks
   * - I2
     - row, lane, h(R), one-hot bank vector and bank address. A dropped beat
       adds to the owed credit count here.
   * - FIFO
     - 8 decoded entries, written from I2 and popped in I3. Each pop adds to
       the owed credit count.
   * - I3
     - the arbitration loop. The offered beat goes into the port's write-out
       register and the grant per bank is registered.
   * - I4
     - crossbar, 8:1 mux per bank into the bank input register next to the
       SRAM
   * - I5
     - SRAM write at the end of the cycle

Beats in I0, I1, I2 and the FIFO, together with the credits owed, never
exceed the port's 8 credits, so nothing ahead of I3 stalls.

In I3 every port offers one candidate. The candidates are taken oldest
first (the older replay entry, the younger replay entry, FIFO entry 0, FIFO
entry 1), and any whose bank quad the drain has reserved for the cycle is
skipped. FIFO 1 is a candidate only while a replay entry is free. The
per-bank round robin grants one port, and the grant returns to the port,
which updates its replay queue and FIFO in the same cycle.

* FIFO 0 moves into a free replay entry in every cycle in which it is not
  granted, whether it was offered or not, and is popped then, so its credit
  returns at once. The replay queue is thus the head of the port's queue,
  and the four candidates are the port's four oldest beats.
* FIFO 1 leaves only while FIFO 0 moves out of its way, so no entry leaves
  from the middle of the FIFO.
* With both replay entries full the FIFO waits, so no beat is dropped for
  lack of room.
* A port can pop two FIFO entries in one cycle (FIFO 1 granted while FIFO 0
  moves). With a drop in I2 its owed count then grows by three in the cycle,
  and one credit pulse still leaves per cycle.

The candidate choice reads one reservation bit per quad of four banks. This
is a design invariant. The drain always reserves whole quads, because a row
starts at bank 8R mod N, a multiple of 4 at every legal N, and covers 8
banks. A change that lets the drain reserve part of a quad must change the
candidate choice too. The bank requests are still masked bank by bank.

Bank vectors are decoded in I2 and stored with each entry, and the drain
reservation is registered, so the candidate choice and its data select
depend on registers only. Only valid bits and pointers depend on the grant.
The write-out register loads the offered beat's data and a free replay entry
loads the data of FIFO 0 in every cycle, whatever the grant.

Completion is counted from the registered I3 grants. Each slot counts down
the beats it still needs, loaded from the descriptor's count, and completes
when an increment covers the rest. For one cycle after a slot is armed its
counter ignores increments. Only a beat of the slot's previous tile could
be counted then, and that would be a duplicate, which the sender must not
send.

Completed slots enter the release queue, where each keeps the number of
batches ahead of its own, and ``release_valid`` is registered from the
queue head. A release is therefore on the pins two cycles after the last
beat's SRAM write at the earliest, and one idle cycle separates two
batches.

Drain, for a request sampled at edge n:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - work
   * - n
     - ``drain_req_*`` captured at the east pins
   * - n+1
     - request carried west, lookup and state check. A last request that
       passes registers the free of its slot.
   * - n+2
     - the table frees the slot. Bank mask, per-bank addresses and h(R) are
       registered as the reservation, and h(R) travels with the command to
       n+7.
   * - n+3
     - the arbitration cycle excludes the reserved banks, and the drain
       command is registered with the grants
   * - n+4
     - command in the bank input registers
   * - n+5
     - SRAM read
   * - n+6
     - read register below each bank pair, group select
   * - n+7
     - lane permutation by the carried h(R), ``drain_row_*`` output register
       at the east edge
   * - n+8
     - row sampled by the compute tile

A request right behind a last request is checked against the registered
free as well as the table, so it is refused with ``DRAIN_STATE``. A reload
that waits for the slot is written at n+3 at the earliest, while the last
row's read at n+5 is still in flight. That is safe because a beat of the new
tile is looked up at n+4 at the earliest and reaches its SRAM write at n+8.
A hash-mask write needs every slot FREE, so it is performed at n+3 at the
earliest, one edge after h(R) of the last row has been latched.

Event counters register their events, sum them per cycle and add the sum
one stage later, so they trail the ports by up to 6 cycles (*Ulundi-RCU
interface*, section APB registers). The read data of
a register access is registered in the core before the bridge takes it.

Sizes and margins
-----------------

Bank count and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

We size the store by its most heavily used resource, following the
critical-unit argument of "Using FPGAs to Supplement Ray-Tracing Computations
on the Cray XD-1", section 3 (Modulo Scheduling of FPGA Resources). There the
unit with the most operations per result sets the interval between results.
Here every beat costs two bank cycles, one write and one drain read, and the
banks are the only resource used twice. N single-port banks therefore cap the
intake at N/2 beats per cycle with the drain at the same rate.

* The intake must sustain 5 beats per cycle, so N must be at least 10. At 8
  banks the cap is 4. At N = 8 the intake target is half, 2.5 beats per
  cycle.
* At N = 16 the cap is 8. Each bank then carries about 0.31 writes and 0.31
  reads per cycle.
* A row read reserves one bank group of 8 banks for one arbitration cycle.
  At 5 beats per cycle the drain reads 5/8 of a row per cycle, so a group is
  reserved in about 31% of cycles and some group in 62.5% of them.
* Queue models of 8 ports with random banks and the drain at 5/8 rows per
  cycle gave the rates below at 16 banks. The ranges come from different
  ways of drawing the drain requests.

.. list-table::
   :header-rows: 1

   * - candidate choice in I3
     - beats per cycle at saturation
   * - oldest beat only, blind to the drain
     - 4.2 to 4.6
   * - oldest of three (two replay entries, FIFO head) not reserved
     - 5.0 to 5.26
   * - oldest of four (two replay entries, two FIFO entries), chosen
     - 5.16 to 5.37
   * - any choice with two or three stages between FIFO pop and I3
     - 4.5 to 4.9

The drain-aware choice, the decode ahead of the FIFO and the fourth candidate
are therefore all needed. The margin at 16 banks is 3 to 7%, and the workload
run of the bench gives the real figure (runs record). If it shows no margin,
20 banks give about 6.0, but 20 macros do not fit one row of the outline and
need a new macro placement. The block is planned at ``NUM_BANKS`` = 16, and
the first synthesis confirms the size against the cell estimate below.

.. list-table:: Bank count against size
   :header-rows: 1

   * - N
     - intake cap (beats per cycle)
     - full tiles
     - SRAM area (um2)
   * - 8
     - 4
     - 16
     - 11,240
   * - 12
     - 6
     - 24
     - 16,850
   * - 16
     - 8
     - 32
     - 22,470
   * - 20
     - 10
     - 40
     - 28,090

Intake and credits
~~~~~~~~~~~~~~~~~~

A port carries at most one beat per cycle, and at 5 beats per cycle each port
averages 0.63. The credit loop of a port is about 8 cycles: 3 cycles from
the pins to the FIFO, the pop, one cycle for the registered credit pulse, and
at least 4 cycles in the sender before the credit is spent. Eight credits
per port therefore keep a port at full rate while its beats win at once, and
the FIFO and replay queue take up the conflicts. The FIFO is 8 deep, equal to
the credits, so it never overflows.

The first credit pulse after a core reset is sampled at c18. The senders
must leave their credit reset by c12, and the 6 cycles between cover the
skew between reset synchronizers across the die.

Drain latency
~~~~~~~~~~~~~

The drain pipeline above returns the row at n+8 against the specification's
limit of 9. The latency includes the registered ports and the SRAM read.
The spare cycle is kept for timing and is not spent without a reason, because
the compute tile's schedule assumes the bound.

I3 loop
~~~~~~~

Bank decode, drain mask, round robin per bank and grant back to the port must
fit in one cycle, because a replayed beat has to retry in the next cycle to
hold the intake rate. The budget at SS with 5% OCV is about 714 ps less
20 ps of setup uncertainty and about 35 ps of derate, so about 660 ps for
clock to output, logic and setup. A gate count of the loop estimates about
765 ps in LVT and 555 to 610 ps in SLVT. The loop therefore needs SLVT, on
about 6,000 cells. Placed timing gives the measured figure (runs record).

Flops and cells
~~~~~~~~~~~~~~~

The flop count follows from the widths. An ingress entry holds 128 data bits,
a 16-bit bank vector, an 8-bit address, the slot and a valid, about 158 bits.

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - 8 ingress ports (I0, I1, 8 FIFO entries, 2 replay entries, write-out
       register, control)
     - 16,500
   * - 16 bank input registers
     - 2,200
   * - drain (read registers, output register, command)
     - 3,400
   * - descriptor table, completion counters, release queue
     - 1,200
   * - arbiter, credit counts, core registers, APB bridge
     - 600
   * - total
     - about 24,000

The logic adds about 39,000 cells, mostly the crossbar muxes (about 11,000),
the FIFO and replay selects (about 13,000), the drain permutation and group
select (about 6,000) and the table read ports (about 4,000). Synthesis gives
77,777 cells with the flops. That is under the sign-off limit of about
110,000 synthesized cells in one level, so the block stays flat and has no
hardened partitions.

The first estimate of 78,000 to 85,000 placed cells left out the port and
hold buffers. Release 1.0 placed 104,094 cells and release 1.1 places
97,895, taps, fill and the SRAMs not counted:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
   * - synthesized logic and flops, after resizing and remapping
     - 74,972
     - 75,497
   * - setup and design repair buffers, rebuilt logic
     - 20,263
     - 15,250
   * - port buffers and delay cells
     - 2,252
     - 2,253
   * - clock tree buffers and SRAM clock taps
     - 2,665
     - 2,655
   * - hold buffers
     - 3,942
     - 2,240
   * - total
     - 104,094
     - 97,895

Most of the repair buffers come from timing-driven placement, which buffers
the write broadcast, the read bus and the I3 loop on an ideal clock (12,436
of them are left in release 1.1). Taken out, they come back in the repair
after placement, and the tree stage loses about 40 ps (the run records give
the trials). The planned size is therefore about 98,000 placed cells. The
sign-off size check counts synthesized cells and passes.

Power
~~~~~

The workload at TT draws about 159 mW in release 1.2, of which the 16 SRAMs
take 94.9 mW (their Liberty power, with 2.0 mW a macro added as the limits
ask). The logic takes the rest, by group:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (mW)
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - clock tree, SLVT
     - 17.7
     - 17.8
     - 12.6
   * - flops (23 mW of it internal in release 1.1)
     - 26.0
     - 26.3
     - 24.2
   * - repair buffers with their nets
     - 15.1
     - 14.4
     - 13.1
   * - port buffers, hold buffers
     - 2.2
     - 1.8
     - 2.0
   * - logic, clock gates and SRAM clock taps
     - 12.6
     - 12.6
     - 12.4
   * - total logic
     - 73.6
     - 72.9
     - 64.3

Release 1.2 gates the clock of the I1 beat registers (1,168 flops) and of
the descriptor fields (704 flops), which took a clock in every cycle, and
its tree may use the x4f and x6f SLVT buffers where a cluster's load allows.
Together they took 5.2 mW from the tree and 2.1 mW from the flops. The
closing repair gives setup slack over 12 ps at SS to smaller and LVT cells,
which took 1.8 mW more, mostly from the repair buffers. The release 1.2
column is sign-off's record run on the release layout (record r17). The I0
registers (1,152 flops) still take a clock in
every cycle, since their enable would come from a port. Leakage is under
0.5 mW of the logic and does not matter.

Outline
~~~~~~~

The 16 macros take 16 x 16.72 x 84 um, or 22,470 um2. The cells take about
13,000 um2. At the starting utilization of 56% the block needs about
63,000 um2, and at 2:1 that is near 355 x 178 um. At RTL freeze the outline
is set again from 56% of the synthesized and placed area and becomes a
sign-off goal.

The SRAM row is 16 macros and 8 channels of 7.5 um, so 16 x 16.72 + 8 x 7.5
= 327.5 um long. At 355 um that leaves strips of about 14 um at the west and
east ends, and at 2.1:1 (365 um) about 18 um. The row sits at mid-height, so
the bands above and below it are about 47 um tall each.

Routing budget
~~~~~~~~~~~~~~

East-west wiring in a band runs on M4 (pitch 48 nm, 20.8 tracks per um) and
M6 (pitch 64 nm, 15.6 tracks per um, 12.5 after the grid). M2 is left to cell
pins. That gives about 33 tracks per um, or about 1,560 tracks in a 47 um
band.

* North band: the write broadcast of 8 ports x 136 bits plus control, about
  1,150 bits, takes 73% of its tracks.
* South band: the 1,024-bit read bus takes 66%.
* Each channel offers about 415 vertical tracks (M3 208, M5 125 and M7 82
  after the grid) for the 278 write-side wires of its two macros at the
  north mouth and the 256 read wires at the south mouth, which run in
  different halves of the channel.
* The offered beat's data (1,024 bits) crosses the row from the south-west
  storage to the north-west write-out registers on M5 and M7. A pair is
  40.9 um wide and offers about 1,130 tracks, so two western pairs carry it
  at 45%.
* West pins number 1,234 and east pins 1,043. Spread evenly over 178 um
  (3,700 M4 tracks, about 3 tracks per west pin), about 580 west and 490 east
  pins lie beside the SRAM row. They escape through the strips on M3, M5 and
  M7, about 790 vertical tracks in a 14 um strip, and over the end pairs on
  M6, where up to 500 tracks are kept free.

The first global route settles the channel width, the strips and the aspect
within about twice as wide as tall. Its overflow and congestion map are kept
in the runs record.

Grid track shares
~~~~~~~~~~~~~~~~~

The grid may take at most 20% of the M5 tracks, 20% of M6 and 30% of M7,
measured per layer by a project script on the final layout. The rest
belongs to the router, and the routing budget above already assumes the
grid at these limits.

IR budget
~~~~~~~~~

The static drop limit is 3% of 0.70 V, so 21 mV per rail at the typical
corner, with 2.0 mW per SRAM macro (32 mW in all) and the logic power from
the workload activity. We design to the split below, which is an estimate
until the drop analysis of the routed block gives the figure (runs record).

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget (mV)
   * - M7 straps from the feed points
     - 7
   * - M6 and M5 straps, vias down to M2
     - 7
   * - M2 and M1 rails to the cells, SRAM M4 stripes
     - 7
   * - total per rail
     - 21

With the logic spread evenly a hand estimate gives 9 to 16 mV. The routed
block measured otherwise: at 164 mW the first grid dropped 27.7 mV, with
about two thirds in the M6 and M7 mesh and one third in M5, the vias and the
rails. The strengthened grid (section Power grid) measured 17.9 mV on VDD
and 19.1 mV on VSS (runs record r04).

Floorplan
---------

* The outline is a rectangle about twice as wide as tall, 355 x 178 um for
  the trial, and is fixed at RTL freeze from 56% utilization.
* The SRAMs form one east-west row of 16 at mid-height, as 8 facing pairs.
  In each pair the west macro is mirrored (MY) with its pins to the east and
  the east macro is R0 with its pins to the west, so the pins face a 7.5 um
  channel. Pair k holds banks k and k+8, which feed drain lane position k.
  Pairs abut back to back.
* The macro pins are on M4 along the long edge. ``rd_out`` is in the lower
  37 um, ``wd_in`` in the middle, and ``addr_in``, ``we_in``, ``ce_in`` and
  ``clk`` at the top. The macro blocks M1 to M4 only.
* The north band is the write side. It holds the ingress control (tags,
  bank vectors, valids, pointers), the arbiter and the write-out registers
  at the west end, and the write broadcast running east, with each bank's
  8:1 mux and input register above its channel.
* The south band is the read side. It holds the FIFO and replay data
  storage (about 4,000 um2) at the west end, the read registers below each
  channel, and the read bus running east to the lane permutation and the
  output registers at the east edge.
* This split keeps both bands near 40% cell density. With all the ingress
  logic in the north band it would hold about 87% of the cells.
* Writes and reads never share a band. Over the macros only M6 runs
  east-west, so no bus runs east-west across them. Vertical wiring crosses
  the row on M5 and M7.
* Channels hold no cells except taps, which are placed by script because the
  stock tap command leaves rows under 14 um without taps. Hold buffers for
  the SRAM inputs go at the channel mouths.
* Ingress and descriptor pins are placed on the west edge and drain and
  release pins on the east edge, both on M4. APB, clock, reset and test pins
  are on the north edge on M5. Pins are spread over the whole edge. Since
  release 1.4 the floorplan places them from a table of release 1.3's
  abstract (``flow/pin_table.txt``), because the chip is wired to those
  pins and a new netlist would otherwise move them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 714 ps (1.4 GHz)
     - everything but the APB bridge
   * - ``pclk``
     - 5.0 ns (200 MHz)
     - APB bridge, asynchronous to ``clk``

Setup uncertainty is 20 ps and hold uncertainty 8 ps. One 16-byte beat per
pseudo-channel per cycle at 1.4 GHz matches a 5.6 Gb/s pin rate.

* The only crossings are in ``rcu_apb``: a request toggle from ``pclk`` to
  ``clk`` and an acknowledge toggle back, each through a two-flop
  synchronizer, with the address, write data and read data held stable
  while they cross. The core reset state is synchronized into ``pclk``.
  Crossings are bounded in the constraints by a maximum delay, not by a
  false path.
* Each domain has a reset synchronizer (asynchronous assertion, synchronous
  release). Every other flop has a synchronous reset or none.
* The handshake outputs (``in_credit``, ``desc_ready``, ``release_valid``,
  ``drain_row_valid``, ``drain_row_error`` on ``clk``, ``apb_pready`` and
  ``apb_pslverr`` on ``pclk``) are gated by a synchronized reset of their
  domain, because the other flops reset only at the next edge.
* On ``clk``, ``rst_n`` also feeds one synchronizer at each block edge that
  gates only the handshake outputs there: ``in_credit`` and ``desc_ready``
  on the west, ``release_valid``, ``drain_row_valid`` and
  ``drain_row_error`` on the east. Each output is then a flop and a gate
  away from its synchronizer, not behind the core reset tree. An edge
  synchronizer and the core one can release one cycle apart, and every
  gated output stays low for at least two cycles after the core reset
  releases.
* Every clock-gated register with a reset has the reset in its gate enable.
* The bridge's request toggle and acknowledge synchronizer are cleared by
  the synchronized core reset as well. ``presetn`` clears the APB state
  machine only, and the bridge starts no access until request and
  acknowledge agree. The core's read-data register has no reset.
* The bridge's address and write-data hold registers are not cleared by
  ``presetn``, so a request already crossing at an APB reset is still
  carried out with its own data. They follow the bus while the bridge is
  idle and take the address, write flag, data and strobes at the edge that
  samples a setup phase. A flop that registers ``apb_psel`` and not
  ``apb_penable`` at every ``pclk`` edge closes them at the next edge, and
  they stay closed until the acknowledge, so their enable comes from flops
  alone. The first access-phase edge then takes nothing from the bus but
  the request toggle. A master entering reset can change every bus signal
  at about that edge, so an APB reset racing it decides only whether the
  toggle flips, and either outcome is the whole access or none.
* An access must find the bridge idle at its setup phase, or it can be
  carried out with the hold registers' older contents. The minimum APB
  reset length outlasts any acknowledge still crossing, which ensures it.
* The ``pclk`` copy of the core reset must stay asserted until the bridge
  has ended a held access with PSLVERR. The bridge does so at the first
  ``pclk`` edge that sees the reset, and the minimum reset length holds the
  copy for at least 4 ``pclk`` cycles. A response already registered when
  the reset falls is turned into PSLVERR by that copy's asynchronous clear,
  so the master never samples OKAY for an access that the reset undid.
* An APB access starts at its first access-phase edge. The request passes
  two ``clk`` synchronizer flops, the core decides the access in the next
  cycle and registers the read data in the one after, and the acknowledge
  toggles with that register, at most six ``clk`` cycles (4.3 ns) after the
  request. That is within one ``pclk`` cycle, so with the two ``pclk``
  synchronizer flops and the response register every access at the
  nominal clocks takes four wait states, six ``pclk`` cycles with the setup
  phase.
* The minimum reset length of the *Ulundi-RCU interface*, section Resets,
  covers the 3 ``pclk`` and 3 ``clk`` edges (about 17 ns at the nominal
  clocks) needed to clear both halves of the handshake. That section also
  specifies what each reset clears.
* Each SRAM clock pin gets a buffer of its own at its channel mouth,
  tapped early from the register tree. The SRAM hold time is 50 ps at every
  corner against about 22 ps of clock to output at FF, so with the 8 ps
  uncertainty the lead must be about 36 ps. A lead of 35 ps left the inputs
  10 ps short in the first layouts, so the tree aims at 45 ps at FF (38 to
  70 ps measured on the final layout, 52 to 98 ps at SS), and hold repair
  covers the rest.
* Port registers sit near the pins and are clocked near the mean arrival of
  the tree.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree is built of SLVT buffers (a BUFx24 root, BUFx4f, BUFx6f, BUFx12f
and BUFx16f below, sized by the tree builder to each cluster's load) on
clusters of at most 24 sinks within 40 um, with its wires priced on M5. Its
insertion delay is about 320 ps at SS after placement in release 1.2
(287 to 320 ps with BUFx12f and BUFx16f alone in release 1.1), against 400
to 427 ps for the same tree of LVT buffers. For most register pairs the
launch and capture branches part at the first or second level, and the 5%
derates act on everything below, so every 100 ps of insertion costs a
register-to-register path about 10 ps. With the LVT tree the I3 loop was
6 ps short in the flow's extraction.

Hold buffers are needed on the input ports because of the port budgets. An
input's minimum delay is 0 from the mean clock arrival at the registers, and
at FF the timer takes that arrival early (0.95) and the capturing register's
clock late (1.05). The input path must itself cover:

.. list-table::
   :header-rows: 1

   * - part
     - ps at FF
   * - derate spread over a 205 ps mean arrival
     - about 20
   * - capturing register above the mean arrival
     - -7 to 19 (median 2)
   * - hold uncertainty
     - 8
   * - flop hold time
     - 1 to 6
   * - total
     - 22 to 53

A plain port buffer and its wire give 15 to 20 ps at FF, so in release 1.0
most of the 1,252 inputs on ``clk`` got one or two hold buffers, 1,907 of
the 3,942 in the layout. The capturing register's place above the mean is
the part that the tree decides, so since release 1.2 a leaf buffer that
clocks mostly input registers and sits later than 10 ps before the mean at
FF is fed from one level higher, unless its registers would then come more
than 28 ps ahead at either corner, 8 ps inside the port register bar of
35.7 ps. With the smaller tree buffers this took the hold buffers on the
input paths from 1,573 to 763 (record r16). The ports on a budget (``in_*``, ``desc_*``,
``apb_*``, and the ``drain_*`` and ``release_*`` outputs) therefore have the
delay cell HB4xp67 as their port buffer, about 30 ps at FF, and only 668
hold buffers remain on port paths. ``drain_req_*``, with the tightest input
budget, keeps plain buffers. The earlier input registers move part of the
delay to the next stage, where ``i0_data`` is copied to ``i1_data`` with no
logic between them: 497 hold buffers sit on those paths in release 1.2. Most of the other hold buffers
(1,377 of 2,240) sit on the FIFO and replay entries, fed from the decoded
entry or feeding the write-out register, behind their clock gates, where
the same derates act on the tree below the branch point. At the same hold
margin the shorter SLVT tree took the hold buffers from 3,704 to 3,362.

Sign-off extracts the routed wires with the kit's extractor, which keeps
each straight wire as one resistor with its capacitance at the far end and
so reads the long clock nets of the gated subtrees slower than the flow's
extraction does (record r15). The flow's last stage therefore extracts the
routed DEF as sign-off does, in an OpenROAD session, and repairs on that
SPEF. The margins follow from the release targets and the timers:

.. list-table::
   :header-rows: 1

   * - margin
     - ps
     - derived from
   * - closing hold, FF
     - 6
     - target +4.7, timers' difference 0.14, about 1 for the new cells'
       routes
   * - closing setup, SS
     - 11
     - target +9.6, the flow timer's largest optimism 0.8, about 1 for the
       routes
   * - closing power recovery, SS
     - 12
     - a picosecond over the setup margin, since a recovery that ends under
       its own margin is taken back whole
   * - ECO hold, FF, on the flow's extraction
     - 8
     - the median optimism of that extraction on the worst 200 hold ends
       (8.3), so that the closing stage mends only the tail
   * - ECO setup, SS, on the flow's extraction
     - 20
     - the largest setup optimism of that extraction (18.6, on an input
       path)

The closing stage runs two passes: the first recovers power and repairs
setup and hold, and the second repairs both again on a new extraction,
since the routes of about 12,000 resized cells cost 7 ps of setup.

Test
----

* Full scan. Every flop except the synchronizers becomes a scan flop. The
  ASAP7 scan flop has no asynchronous reset and only an inverted output, so
  the chains invert.
* 17 chains: 16 on ``clk`` of about 1,500 flops each, and 1 on ``pclk``. No
  chain mixes clocks or ends on a synchronizer's first stage. Chains are
  stitched by location after a first global placement.
* ``test_mode`` = 1 selects ``rst_n`` and ``presetn`` in place of the
  synchronizer outputs.
* Clock gates wrap the kit's ICG with its test enable on ``scan_en``. They
  sit on the FIFO entries, replay entries, bank input registers, read and
  output registers and counters, and since release 1.2 on the I1 beat
  registers of each port (enable ``i0_valid``) and on the descriptor fields
  of each slot (enable: the slot's write or the core reset). These two
  groups took a clock in every cycle and drew about 2.5 mW with their tree
  leaves (record r11). The I0 registers stay ungated: their enable would come
  from a port with 320 ps of input delay, and their gate would move the
  port registers off the mean clock arrival that the port budgets count
  from. 217 clock gates in all.
* In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
  10 ns. A project script simulates a shift through every chain.

Power grid
----------

* Rails on M1 and M2 as the cells need them. Straps on M5 (vertical), M6
  (horizontal) and M7 (vertical), within the track shares above.
* The SRAM supply pins are M4 stripes, reached by M5 straps over each macro.
* Straps: M5 in VDD and VSS pairs of 0.504 um every 5.4 um, M6 of 0.544 um
  every 7.168 um (50 um over 7), and M7 as pairs of 0.544 um wires every
  9.984 um. The shares are 17.8%, 19.7% and 28.0%. Over each end pair about
  1,050 of the 1,312 M6 tracks stay free, against the 500 needed for pin
  escape.
* The first grid (single M6 and M7 straps every 9.984 um, M5 pairs of
  0.12 um) dropped 3.95% at 164 mW, 95 mW of it in the SRAM row. Two thirds
  of that drop lay in the M6 and M7 mesh near the feed points, so the straps
  were doubled there first.
* The chip feeds each rail at M7 points on a 50 um array, with VDD and VSS
  offset by half a pitch. M7 straps run through the feed points, and the
  drop analysis takes the points as its sources, not whole straps.
* No geometry above M7.

Threshold voltages
------------------

LVT is the base flavour for flops and most logic. SLVT goes only where a
path needs it and at most on 32% of cells, counted by a project script. The
I3 loop needs about 6,000 SLVT cells, and the clock tree is SLVT for its
shorter insertion delay. Release 1.1 has 14.9% SLVT cells (18.1% in
release 1.0). RVT may be used for hold buffers and leakage recovery.

Technology set-up
-----------------

The product's stack drops M8 and M9 for die cost. A set-up script, run by
make, derives the seven-layer technology from the installed kit into the
build folder:

* the technology LEF without M8, M9, V7, V8, V9 and Pad and without their
  vias and via rules, with ``RESISTANCE RPERSQ`` added for M1 to M7 and a
  resistance for each cut, taken from the platform's own RC settings (per-um
  resistance times minimum width), because the drop analysis reads
  resistance from the LEF
* the routing-layer limits (signals on M2 to M7)
* the extraction rules without M8 and M9
* the KLayout layer map and technology file

Only those two layers and their vias are removed, so the kit's DRC and LVS
decks run unchanged. No kit file is copied into the repository.

Memories
--------

``fakeram_256x128`` is 16.72 x 84 um. Its Liberty is typical only (218 ps
clock to output, 50 ps setup and hold), so sign-off derates it by 10% and
every timing figure through it is an estimate. It has no GDS and is a black
box in DRC and LVS. Its shipped behavioural model ORs writes and drives X on
idle cycles, so the project keeps its own model, and the read register loads
only in the cycle after a read.

Verification
------------

The interface specification, the review table and two Murphi models come
before the RTL. The models are run by ``make model`` outside CI, and the
*Ulundi-RCU protocol models* note gives their sizes, results and omissions.

* The message model covers credits with the senders' reset, the slot life
  cycle with generations, a descriptor waiting on a busy slot, release,
  drain, last request and reload, hash-mask writes, and the APB request and
  acknowledge handshake under each reset alone.
* The pipeline model covers I2 to the SRAM write cycle by cycle with the
  FIFO, the four candidates of I3, the two replay entries, the drain
  reservation, the owed credit count, the completion count and the release
  queue. It runs at 2 ports, 2 banks and 2 slots, with 3 credits per port
  and drain reservations of up to 3 cycles, the smallest size at which a
  losing FIFO beat is kept behind a full replay queue. It leaves out beat
  data, which it tracks as beat identities, and the FIFO depth of 8, and it
  never grants FIFO 1, which needs a third beat in flight on one bank. It checks credit conservation, that
  every beat is held exactly once and written once to its own bank, that no
  port starves, and that every sent beat is written and every complete tile
  released.

A transaction-level reference model in the bench predicts every row, release
and error flag. The self-checking top-level bench is written from the
interface specification, independently of the RTL, and its runs take under
40 s together.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - content
   * - ``workload``
     - sustained gathered traffic from 8 senders with the drain at the same
       average rate, figures for intake, drain and latency, activity for
       power
   * - ``strided``
     - strided traffic, and up to 18 batches of completed slots waiting at
       once, released batch by batch in ascending slot order
   * - ``conflicts``
     - bank conflicts, drain reservations in successive cycles, a full
       replay queue with losers held in the FIFO, hash masks, and mask
       writes around the last drain request
   * - ``errors``
     - every error flag in its check order, refused drain requests, and the
       clearing of each flag
   * - ``reload``
     - reloads in and after the cycle of the last drain request, FIFO pops
       meeting I2 drops on one port, two-beat tiles back to back on one
       port, and a reload behind a late drain
   * - ``core_reset``
     - core reset alone in mid-traffic, senders released at c12, generations
       reused after it, a mask write just before it, the release queue cut
       by it, and the first access after it
   * - ``apb_reset``
     - APB reset alone in mid-access, abandoned writes, also with ``clk``
       slowed 29 times and other values on the bus during the reset, and the
       first access after it
   * - ``both_resets``
     - both resets together and overlapping in either order
   * - ``reset_sweep``
     - each reset, and both, in each cycle of an APB transfer, and a core
       reset at each 250 ps step of a read, a mask write and a clear, up to
       past the completing edge
   * - ``registers``
     - the register map, slot fields in each state, read-only and unmapped
       accesses, and event counters carried past 256, ``DESC_REFUSED``
       included
   * - ``random``
     - a random mix of traffic, errors and register accesses

The bench prints ``FIGURE intake_beats_per_cycle`` and
``FIGURE drain_beats_per_cycle`` in the workload run and
``FIGURE drain_latency_cycles`` in every run that drains. The goals are at
least 5.0 beats per cycle for both and a latency of at most 9 cycles (8 by
design).

Project scripts cover what the sign-off command does not: a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset (on the RTL, and on the routed netlist with
the kit's cell models and no timing), the SLVT share, the grid track share per
layer, and a floorplan check (utilization, keep-outs, pin sides, macro
orientation, chains, routing layers). The block is one flat level, so its
timing is the flat timing and no separate run is needed.

One four-state run (``apb_reset_race``) makes ``presetn``, and with it
``apb_psel`` and ``apb_penable``, unknown at the edge that samples the first
access-phase cycle of a read. The request toggle then stays unknown until a
core reset, so the APB port cannot show the outcome. A probe bound into the
bench instead checks that no register of the register unit is unknown or
changed. It names the registers by the RTL, or by the netlist's names, from
which ``scripts/register_probe.py`` writes it for each netlist run. Only a
netlist shows this case, because an RTL ``if`` on an unknown condition
takes its ``else`` branch.

Mutants
~~~~~~~

The sign-off mutants check left three survivors of the bench. We answer two
with a test and prove the third equal to the design, and the RTL stays as it
is for each. Survivor numbers are those of the run that found them, and they
shift with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - survivor
     - change
     - answer
   * - 0 (all)
     - bit 0 of the next ``bytes_full`` of event counter 4
       (``DESC_REFUSED``) stuck at 1, in ``rcu_regs``
     - killed by the ``registers`` run
   * - 111 (control)
     - the term ``increment != 4'd0`` of ``counting`` stuck at 1 for slot 9,
       in ``rcu_complete``
     - proved equal by ``make mutant-proof``
   * - 100 (control)
     - ``hold_open`` stuck at 1 as the load condition of the bridge's hold
       registers, in ``rcu_apb``
     - killed by the ``apb_reset`` run

Survivor 0 adds one to bits 15:8 of the stored upper-byte copy at every carry
out of the low byte, so it shows only once ``DESC_REFUSED`` passes 255. No run
refused that many descriptors. The ``registers`` run now refuses descriptors
by count and by range in turn until the counter passes 256 and 512, and reads
every counter at both points. With the mutant the first read gives
0x0001012C for 300.

Survivor 111 widens the clock gate enable of slot 9 and lets its counters add
zero. It can reach an output only through the slot's done term, which with a
zero increment needs a remaining count of zero while the slot is ARMED past
its arm cycle. That never happens, because the count loaded is 1 to 128 and
the slot leaves ARMED at the same edge at which its remaining count reaches
zero.

Survivor 100 lets the bridge's hold registers follow the bus while a request
crosses. At the nominal clocks the core takes the held values before the
next ``pclk`` edge, so no run saw it. The ``apb_reset`` run now slows ``clk``
to 29 times its period, abandons a ``HASH_MASK`` write by an APB reset at
four points of its crossing and drives other addresses and data while
``presetn`` is low. With the mutant the core writes the data driven during
the reset.

``make mutant-proof`` applies the patch of the mutant to a copy of the RTL in
the build folder, builds a miter of the two with Yosys
(``scripts/mutant_proof.tcl``) and proves it with SBY on z3 by induction of
depth 1. The proof rests on these points:

* Both copies start with every register at zero, as in the sign-off's own
  proof, and every input is free, the resets included.
* Only the descriptor table and the completion counters are kept. Every other
  unit is cut at its ports, so its outputs become inputs that both copies
  share and its inputs become compared outputs. Equal inputs give a cut unit
  equal outputs, so the cut only widens what the proof covers.
* Every register of the kept units is compared, not only the ports. Three
  invariants of the design copy make this equality inductive: an ARMED slot 9
  past its arm cycle has a remaining count above zero, the count of slot 9 is
  not zero in the cycle after its arm, and the registered count check of
  group 1 agrees with the registered descriptor count.
* The clock gates of the completion counters are held open. The proof asserts
  that every register behind them keeps its value in a cycle in which the
  design's enable is low, so the open gate acts as the real one. The mutant's
  enable contains the design's.
* Undefined constants read as 0 in both copies.
* Only slot 9 carries the mutant, as in the check.

The same term stuck at 0 changes the release of slot 9 and is the bad case.
``make mutant-proof`` runs it first and passes only when its bounded run of 6
cycles ends in a counterexample and its induction does not pass. The bad
case fails at cycle 4 on the miter's output compare. The whole target takes
about 13 minutes, 11 of them in the induction of the survivor, so it runs
outside CI.

Spare cells
-----------

Release 1.4 goes into the chip's next base-layer tape-out, and a fix after
that tape-out should change metal only. The layout therefore carries
clusters of unused gates and scan flops with their inputs tied, spread over
the standard-cell area, so that a small fix can be wired from cells already
in silicon. Using a spare changes only metal: its inputs leave the tie net,
and its output, open until then, is routed to the new load.

Mix
~~~

The mix follows from the small fixes that the control logic would need
after tape-out (register unit, arbiter, completion counters, drain
sequencer, descriptor table, APB bridge):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fix
     - spare cells used
   * - a term added to a next-state equation (an extra condition on a
       set or clear, an enable qualified by one more signal)
     - NAND2 and NAND2 for an AND-OR term, NOR2 for an OR of inverted terms,
       AOI22 or OAI22 for a two-term sum or product in one level, each with
       an inverter where the polarity needs it
   * - a register added to a pipeline or state machine
     - SDFHx1, the scan flop of the design, with its D from a spare gate
   * - a select changed
     - AOI22 with an INVx1 as a 2:1 multiplexer (the library's mux cells
       are not in the flow's cell set), or OAI22
   * - polarity, drive or hold
     - INVx1, INVx2 for a larger load, BUFx2, and the delay cell HB1xp67
       for a hold fix

Each cluster holds one set, LVT throughout, with its own tie cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - width (um)
   * - SDFHx1
     - 2
     - 1.350
   * - NAND2x1, NOR2x1
     - 2 each
     - 0.324
   * - AOI22x1, OAI22x1
     - 1 each
     - 0.540
   * - INVx1
     - 2
     - 0.162
   * - INVx2, BUFx2, HB1xp67
     - 1 each
     - 0.216, 0.270, 0.216
   * - TIELOx1, TIEHIx1
     - 1 each
     - 0.162
   * - cluster
     - 15
     - 6.426 (1.735 um2), 6.86 um with a gap at each end

Two flops a cluster cover a fix that adds a state bit and its registered
output, or two pipeline bits. Every gate input and each flop's D go to the
cluster's tie-low cell, which so drives 23 inputs; neither the Liberty nor
the constraints limit fanout. The tie-high output stays open until a fix
needs a constant 1 (an unused OAI22 pair, or a NAND2 used as an inverter),
and each cluster has its own ties so that no fix reaches across the block
for a constant.

Some fixes are beyond the spares and need a base-layer change: a
synchronizer stage or any flop with an asynchronous reset (the spare flops
are scan flops without reset), a change to the I3 loop (see below), and a
change as large as release 1.3's ``ERR_FIRST`` (285 gates and 7 flops),
where the spares within reach of one place hold about 8 flops and 40
gates.

Distance
~~~~~~~~

A fix through spares adds two wires to its path, from the signal's driver
to the spare and from the spare to the load, each about as long as the
distance to the cluster, plus the spare cell. The path must still meet
setup at SS in 714 ps with the release target of +9.6 ps. On the release
1.3 layout the register ends of the ``clk`` domain have this setup slack at
SS in func (``scripts/spare_budget.tcl``):

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
     - 10th percentile (ps)
     - median (ps)
   * - register unit
     - 671
     - 27.5
     - 80.5
     - 142.9
   * - arbiter
     - 256
     - 38.1
     - 46.8
     - 119.2
   * - completion counters
     - 909
     - 30.4
     - 68.2
     - 121.4
   * - drain sequencer
     - 2,313
     - 23.9
     - 53.0
     - 108.7
   * - descriptor table
     - 887
     - 32.3
     - 100.2
     - 176.4
   * - ingress units
     - 16,712
     - 12.6
     - 83.0
     - 465.2

``scripts/spare_budget.tcl`` also times the detour in a scratch block: a
driver, a wire of length L on M2 and M3, a spare NAND2x1, a wire of the
same length and a flop's D, against the driver wired to D directly, with
the flow's wire model (0.169 fF/um) and 5% OCV:

.. list-table::
   :header-rows: 1

   * - L (um)
     - 10
     - 20
     - 30
     - 40
     - 50
   * - added at SS, NAND2x1 driver (ps)
     - 38
     - 61
     - 84
     - 108
     - 133
   * - added at SS, INVx1 driver (ps)
     - 41
     - 64
     - 88
     - 114
     - 140
   * - added at FF, NAND2x1 driver (ps)
     - 14
     - 23
     - 33
     - 44
     - 56

The detour grows by about 2.4 ps a micron, mostly in the drivers' larger
loads. A typical fix is a gate and an inverter from one cluster, about
15 ps more than the table. We size the spacing for the median end of the
drain sequencer, the control unit with the least slack: 108.7 ps less the
9.6 ps target less 15 ps for the inverter leaves 84 ps for the detour,
which it reaches at 30 um. The limit on the Manhattan distance from any
standard-cell row position to the nearest spare flop is therefore 30 um.
The same fix fits the median end of every other control unit with more to
spare. The wire model is the flow's, which reads a few picoseconds
optimistic against sign-off's extraction, so a fix near the limit is timed
on the extracted layout before it is taken.

The spares do not cover every end. An end with less slack than the
smallest detour (38 ps at 10 um, 48 ps with the target) takes no fix
through spares at any distance: the worst ends of every control unit, and
most of the arbiter's lowest tenth. The I3 loop (ingress candidate choice,
arbiter grant and replay pointers, 11 ps or less at SS after closing) is
among them, and a change there needs a base-layer change.

Pattern
~~~~~~~

The regions are found by query from the SRAM row: a south band (49.8 um
high), a north band (47.8 um), and a strip of 18.9 um at each end of the
row. Each band holds three lines of clusters, at 0.12, 0.45 and 0.88 of its
height from the die edge towards the SRAM row, each offset by half a step
from the one before, with the band's width cut into steps of at most 33 um
(12 steps of 30.5 um), so the lines hold 12, 13 and 12 clusters. The line
nearest the SRAM row stands close to it, because the channel mouths reach
6 um into the row. Each strip holds three clusters in a column. Control
logic gets one more cluster each at the centre of the registers of the
register unit, the arbiter, the completion counters, the drain sequencer
and the descriptor table after global placement, and one at the APB
bridge whose flops take ``pclk``, so that a fix in the ``pclk`` domain
needs no crossing. That makes 37 clusters a band, 6 in the strips and 6 at
the control logic, 86 in all. A cluster in a line near the SRAM row keeps
clear of the channel mouths' width, where the SRAM pins' wires and hold
buffers are.

The flow check measures the distance from every row position, on a 1 um
grid, to the nearest spare flop. The channels keep only their mouth rows
(the floorplan removes the rest), and those count. On the placed layout of
release 1.4 the farthest row position lies 27.1 um from a spare flop, in
the north mouth of the channel at 243.5 um. Over all row positions on a
2 um grid the median distance is 11.3 um, the 90th percentile 16.6 um and
the 99th percentile 20.5 um, where the NAND2 detour costs about 42, 54 and
63 ps at SS.

Within 30 um of the median row position lie three clusters, two or more
within 30 um of 90% of the positions, and at least one within 30 um of
every position, so two fixes close together each find their own cluster
in most of the block, and a third fix there still finds one.

Cost
~~~~

The 86 clusters hold 1,290 cells and 149 um2 of cell area, 0.22 points of
utilization. The flow check allows 56% with 3 points of tolerance, and the
block stood at 58.5% in release 1.3; release 1.4 with its spares stands at
58.6% on the final DEF (floorplan check). The placed-cell figure
counts the spares, and the bound of 97,895 placed cells applies without
them.

The router sees the spares as blockage on M1 and M2 and as 172 more chain
links and clock sinks. The clock tree stage's database, routed globally
with and without its spares (``make spare-route-cost``), gave:

.. list-table::
   :header-rows: 1

   * - figure
     - with spares
     - without
   * - gcell edges over capacity
     - 39
     - 43
   * - track use, all layers
     - 33.36%
     - 33.30%
   * - M2 tracks free
     - 1,281,246
     - 1,282,773
   * - wire length (um)
     - 1,881,742
     - 1,878,189

The spares cost 0.2% of wire length and 0.12% of the free M2 tracks, and
the overflow is the router's noise (the first pattern of 37 clusters gave
42 against 40). The bound for the plan is 0.5% of wire length and no more
than ten more overflowed gcell edges, which the detailed router absorbs.

Nearly all standard-cell area lies in the bands, so these figures stand
for them.

Power is small. At TT a spare flop takes 2.1 uW from its clock (0.34 uW to charge
its 0.49 fF clock pin and 1.79 uW inside), so the 172 flops take about 0.36 mW, plus
their share of the tree's leaf wires. Leakage of a whole cluster is about
9 nW. The logic power bound of 66 mW includes the spares.

Scan and clock tree
~~~~~~~~~~~~~~~~~~~

The 172 spare flops hang on ungated leaves of their trees, about 0.7% more
sinks. The 166 on ``clk`` join the 16 ``clk`` chains by location like any
core flop and the 6 on ``pclk`` join chain 16, so 17 chains stay and each
grows by up to 11 flops. A used spare flop keeps its chain and its place in
it, and the block has no unclocked register. The tree builder takes them as
sinks, so they are not marked don't-touch. They are locked in place, and
the flow check holds them to their recorded master and place, so a repair
that resized or swapped one would fail it.

A fix that adds a register behind a gated branch, or feeds one, meets the
gated-against-ungated skew that takes most of the block's hold buffers, and
may need a delay cell per bit at FF. A cluster has two (HB1xp67 and BUFx2),
so such a fix budgets its hold cells from the clusters around it.

Flow
~~~~

The stage ``spares`` runs after global placement and before the chains are
stitched. It finds the regions and the control units by query, places each
cluster in the free row span nearest its site (clear of taps and end caps,
on the site grid, in the row's orientation), ties the inputs, connects the
flops' clock to the ungated port net and their scan enable to ``scan_en``,
leaves SI open for the stitching, and writes a record of every spare's
master, place and tied pins. Gates and ties are marked don't-touch, so that
no repair sizes, buffers or removes them, and every spare is locked, so
that legalization places the logic around them. The flow check compares
the placed and the final DEF with the record and the plan: count and mix,
place and orientation, inputs on their own cluster's tie-low net (a flop's
CLK, SE and SI are expected to change), gate outputs open (a flop's output
may drive its chain link, hold buffers on it included), and the farthest
row position from a spare flop. Its bad case must fail on each of these.

A metal-only fix routes only the nets whose pins change and keeps every
other net's wiring, the clock nets' above all: release 1.3's ECO, which
let the router move neighbours, shifted clock arrivals by up to 5 ps at FF,
more than the +4.8 ps of hold of the worst input path in shift. The SRAM
clock lead of a bank (section Clock tree and hold) can also be changed in
metal alone, by moving its buffer's input to an earlier or later net of the
tree.

Two fixes on paper
~~~~~~~~~~~~~~~~~~

Both fixes are worked on the release 1.4 layout, with the detour figures
above and the slack that ``make spare-budget`` reads on the final DEF with
the hand-off parasitics.

*A term added to a next-state equation of the register unit.* Suppose the
port error bit ``ERR_STATUS.CREDIT`` must also depend on a qualifier that
the register unit already holds. Its flop ``u_regs.err_status[1]`` stands at
(270.3, 162.8) um, with cluster ``spare_c58`` of the north band beside it.
The fix takes ``spare_c58_nand2x1_0`` (1.7 um from the flop) with the
existing next-state net and the qualifier on its inputs, and
``spare_c58_invx1_0`` (4.0 um) to restore the polarity, whose output drives
the flop's D. The detour is under 10 um, at most 38 ps at SS with the
inverter's 15 ps on top, so about 55 ps against 270.9 ps of setup slack at
SS on that end; over 200 ps remain. At FF the path grows by about 20 ps,
which only helps hold. The qualifier's wire adds a gate input's load to its
driver.

*A hold fix at an input port.* The worst FF hold on an input path runs from
``in_data[78]`` through its port delay cell ``input25221`` (HB4xp67) to
``g_port[0].u_ingress.i0_data[78]`` at (17.9, 170.4) um: +6.5 ps in func and
+3.7 ps in shift as ``scripts/spare_budget.tcl`` reads them, with the
constraints' driving cell at the port. The fix puts
``spare_c37_hb1xp67_0``, 9.7 um from the flop in the north band's outer
line, between the delay cell and the flop. With about 10 um of wire each
way it adds 26.6 ps at FF, and the hold slack rises by 27.1 ps (the slower
edge at D also lowers the flop's hold time) to +33.6 ps in func and
+30.8 ps in shift. Setup at SS falls by 58.9 ps, from 187.1 ps to 128.2 ps.
The ``spare_c37_bufx2_0`` beside it would add 23.5 ps of hold for 53.8 ps
of setup.

On the release 1.4 layout the arbiter's median end (105.2 ps at SS) is the
tightest of the control units, where the drain sequencer's was on release
1.3's; with the inverter and the target it allows a detour of 28.5 um, and
the farthest row position is 27.1 um from a spare flop.

Functional ECO of release 1.3
-----------------------------

Release 1.3 added the register ``ERR_FIRST`` (see the *Ulundi-RCU
interface*, section First error) as an ECO on the release 1.2 layout, as a
block owner does once the netlist has gone to the chip. Release 1.4 takes
the change back into ``rtl/`` and ``tb/`` and implements the block again from
synthesis, so the ECO's configuration, patches and make targets are gone.
Its stage scripts (``scripts/eco_cones.py``, ``flow/patch_netlist.tcl``,
``flow/patch_timing.tcl``) stay as the project's functional-ECO flow. They
were last run in release 1.3, on the patched copy of release 1.2's sources,
and a later ECO gives them its own make targets again. A change of
release 1.3's size needs a base-layer change; the spares of release 1.4
carry only small fixes in metal alone (section Spare cells).

Method
~~~~~~

No tool computes a functional patch, so we find the changed registers and
bring their cones in ourselves:

#. The patched copy is synthesized with the released script and settings.
#. ``scripts/eco_cones.py`` simulates the released and the patched netlist
   on the same 65,536 random words at every register output and input port,
   and takes every register, SRAM or clock-gate input and output port whose
   words differ as changed. Synthesis restructures the whole netlist on any
   change (11,657 ends differ in structure), so a structural compare would
   take far too much. The simulation finds 16 ends: the 7 new flops, 7 bits
   of the control read register, its select flop and the bridge's error
   flop (offset 0x018 is now mapped). Ends that agree are taken as
   unchanged, and the equivalence of the result against the patched RTL
   proves it.
#. The stage ``patch_netlist`` copies the fan-in cone of each changed end
   from the patched netlist, down to register outputs and ports, under the
   prefix ``eco13_``. Each net of the released layout that feeds the new
   gates does so through a new buffer beside its driver, so its own paths
   see one small load more. Without these buffers the read-mux paths from
   the bridge's address lost 75 ps at SS. The old cones' gates that drive
   nothing are removed.
#. The new flops become scan flops, join the ``clk`` chain ahead of the
   nearest scan flop on an ungated leaf, and hang on the nearest ungated
   leaf of the tree, which is not rebuilt.
#. Every start cell is locked and the new cells are legalized into free
   sites. The nets whose pins changed lose their wires and are routed again.
#. The stage ``patch_timing`` extracts the routed block as sign-off does and
   repairs setup to 11 ps and hold to 6 ps, the margins of the release's
   closing stage, with every start cell marked don't-touch. New buffers may
   isolate a start cell's net, but no start cell is resized or moved. The
   repair's own cells are renamed to the prefix.
#. The stage ``patch_final`` fills the rows and writes the GDS and the
   netlist, and the hand-off views are written from it.

Bounds
~~~~~~

The [frozen] table of the release 1.3 ECO configuration kept ports, pins,
pin order, outline, placement and clock tree against the release 1.2 DEF,
with the 18
removed gates and the 7 new flops (new sinks of the tree) under ``except``.
The bounds of its goals follow from the patch and from its trial route
(record r20):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 440
     - 285 cone gates, 7 flops and 121 isolation buffers make 413, and the
       trial repair added 12; the rest is room for the repair
   * - ``cells_removed``
     - 18
     - the gates of the old cones, exactly
   * - ``cells_resized``
     - 0
     - start cells are don't-touch in the repair
   * - ``cells_moved``
     - 0
     - start cells are locked in legalization
   * - ``nets_rerouted``
     - 860
     - 582 nets change pins; the trial route rerouted 782 nets in all, and
       the bound is 10% over it

The router also reroutes neighbours of the changed nets, among them five
leaf nets of the clock tree. We did not hold the other nets' wiring, and
bound their number instead. The release 1.3 target ``eco-arrivals``
compared the clock arrival at every register before and after: at SS the median moves by
0.1 ps and the largest by 7.1 ps (``g_port[2].u_ingress.data_pointer[2]``),
at FF by 5.0 ps, from the rerouted leaves and the coupling of the new wires.

CI time
~~~~~~~

Release 1.4's CI runs the sign-off command's lock, design, bench, mutants
and coverage, the ``ERR_FIRST`` proof, the checks' bad cases, the flow
through detailed routing and the finish stage, the flow check, the early
sign-off, the floorplan check of the placed and of the final DEF, the scan
shift, the four-state runs of the routed netlist and the equivalence.
Release 1.2's CI, without the ECO, took 18.5 minutes, and the finish stage
and the second floorplan check add about two. In fresh clones with an empty
``HOME`` it took 20.5 minutes at commit 1d42e89 and 19.0 minutes at commit
dd81433, each beside a layout or sign-off run.

Risks
-----

#. Static drop at 3% with M7 as the top layer and the track limits on the
   grid.
#. Throughput margin of 3 to 7% at 16 banks.
#. Congestion in the bands and channels with seven layers, and pin escape in
   the strips.
#. The I3 loop at 714 ps.
#. Sign-off run time and memory at 85,000 cells and 16 macros.
#. SRAM input hold, met by the early SRAM clock rather than by buffers.
