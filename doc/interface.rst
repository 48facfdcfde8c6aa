Ulundi-RCU interface
====================

The RCU collects HBM read returns from eight pseudo-channel ports, writes each
16-byte beat into its place in a staged 2 KB tile, and releases a finished tile
to the compute tile, which reads it back as 1024-bit rows at a fixed latency.
A descriptor port loads the 32 tile slots, and an APB4 port on its own clock
holds the bank hash, the event counters and the error status.

This note defines what is seen at the ports and registers, and the bench and
its reference model are written from it. The design behind it is described in
the *Ulundi-RCU plan*, and the chip-level view in the *Ulundi-RCU integration
notes*.

Conventions
-----------

* Every port except the APB port and the resets is synchronous to ``clk``. The
  APB port is synchronous to ``pclk``, which is asynchronous to ``clk``.
* Inputs are sampled, and outputs change, at rising edges. "Sampled at edge
  n" means the value seen by a flop clocked at that edge. Outputs are
  registered.
* After a reset, edges are counted from the first rising edge at which the
  reset pin is sampled high. These are called c1, c2 and so on for ``clk``,
  and p1, p2 and so on for ``pclk``.
* Packed ingress vectors carry port p in bits ``p*W+W-1`` down to ``p*W``.
* ``NUM_BANKS`` (N below) is 16. The block is also built at 8, 12 and 20, and
  every rule here holds at each of them.
* Reserved fields are ignored on input and read as zero.
* Either clock may run slower than nominal, in any ratio. Every rule holds,
  and only the number of APB wait states changes.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.4 GHz (714 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 8
     - clk
     - beat valid, bit p for port p
   * - ``in_tag``
     - in
     - 128
     - clk
     - 16-bit tag per port
   * - ``in_data``
     - in
     - 1024
     - clk
     - 128-bit beat data per port
   * - ``in_credit``
     - out
     - 8
     - clk
     - one cycle high returns one credit to port p
   * - ``desc_valid``
     - in
     - 1
     - clk
     - descriptor valid
   * - ``desc_data``
     - in
     - 64
     - clk
     - descriptor
   * - ``desc_ready``
     - out
     - 1
     - clk
     - descriptor written or refused
   * - ``drain_req_valid``
     - in
     - 1
     - clk
     - row request, no ready
   * - ``drain_req_slot``
     - in
     - 5
     - clk
     - slot of the request
   * - ``drain_req_row``
     - in
     - 4
     - clk
     - tile row, 0 to 15
   * - ``drain_req_last``
     - in
     - 1
     - clk
     - frees the slot once the request is scheduled
   * - ``drain_row_valid``
     - out
     - 1
     - clk
     - row data valid, one cycle per request
   * - ``drain_row_error``
     - out
     - 1
     - clk
     - the request was refused, data is zero
   * - ``drain_row_data``
     - out
     - 1024
     - clk
     - lane b in bits ``128*b+127`` down to ``128*b``
   * - ``release_valid``
     - out
     - 1
     - clk
     - one cycle per released slot
   * - ``release_slot``
     - out
     - 5
     - clk
     - slot released
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1 and 0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - accepted and ignored, every access is granted
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - access failed, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the reset pins in place of the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 17
     -
     - chains 0 to 15 on ``clk``, chain 16 on ``pclk``
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs, valid after scan stitching

In the functional mode ``test_mode`` and ``scan_en`` are held at 0.

Release 1.2 gates the clock of the I1 beat registers and of the descriptor
fields of each slot (see the *Ulundi-RCU plan*, section Test). Nothing
at the ports changed, and every port, register and timing in this note holds
as in release 1.1. The scan chains hold the same flops, in the order of the
new layout.

Release 1.3 adds the register ``ERR_FIRST`` at offset 0x018 (see `First
error`_). Every port, every other register and every timing holds as in
release 1.2. The new register's seven flops are stitched by location, like
every other core flop, into the ``clk`` chain whose flops lie nearest, which
grows by seven flops. The chain count stays 17, and the chain lengths are
those of the stitched netlist.

Ingress ports
-------------

Each of the eight ports carries one beat per cycle at most. A beat is a
128-bit word of a tile, named by its tag.

.. list-table:: Tag (``in_tag`` of one port)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - 15:12
     - generation
     - must equal the generation of the slot's descriptor
   * - 11:7
     - slot
     - tile slot, 0 to 31
   * - 6:0
     - beat index k
     - tile row ``k[6:3]``, lane ``k[2:0]``

A 32-byte sector s of a tile is beats 2s and 2s+1. The beats of a tile may
arrive on any ports and in any order, strided or gathered. Each beat index
must be sent exactly once per armed tile.

Credits
~~~~~~~

Each port has 8 credits. A sender may send a beat only while it holds a
credit, and every beat costs one. The block returns one credit with one
cycle of ``in_credit[p]`` high, so a port gets at most one credit per cycle.

* The block owes a credit for every beat that it takes, whether the beat is
  written or dropped for a stale generation or a range error. It keeps a
  count of credits owed per port (0 to 8). Up to three credits can fall due
  on one port in one cycle (two beats leaving the FIFO and a drop). All are
  counted, and the pulses leave one per cycle while the count is not zero.
* A beat sent while the sender holds no credit is a credit violation. It is
  dropped, ``ERR_STATUS.CREDIT`` is set, and no credit is returned for it.
  The block counts a pulse as held one edge early: a beat sampled at the
  edge before the sender samples a pulse is taken with that pulse's credit
  and is not flagged.
* While ``rst_n`` is low the sender holds its credit count at zero. The
  senders take ``rst_n`` as their own credit reset.
* After ``rst_n`` rises the block owes 8 credits to every port. The first
  pulse is sampled at edge c18, and the 8 pulses then follow on consecutive
  cycles.
* Every sender must be out of its own credit reset by edge c12, so that it
  counts every pulse from c12 on. The six cycles between c12 and c18 cover
  the skew between the senders' reset synchronizers and the block's own.

Beat checks
~~~~~~~~~~~

A beat is checked against the slot's entry in the descriptor table in the
cycle after it is captured at the pins. Checks are made in the order below
and only the first failure is flagged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - condition
     - flag
     - outcome
   * - no credit held by the sender
     - ``CREDIT``
     - dropped, no credit returned
   * - slot not ARMED, or generation differs
     - ``BEAT_STALE``
     - dropped, credit returned
   * - beat index at or above the slot's count
     - ``BEAT_RANGE``
     - dropped, credit returned
   * - none
     -
     - written into the store and counted

A duplicate beat index is not detected. It is written and counted again, so
the slot can reach its count and be released with a beat missing. Sending
each index once is the sender's obligation.

The written count takes the beats of a slot in the order in which they are
written into the store, and a RELEASED slot never changes it. ``SLOT_STATE``
therefore shows the expected count after the release, or more if other beats
of the slot were written in the same cycle as the one that completed it. A
beat that meets no bank conflict, no drain reservation and no older beat
queued on its port is written a fixed number of cycles after it is sampled,
so such beats are written in the order in which they are sampled. A beat of
the tile that comes after the one completing the count has one of two
outcomes:

* If it passed its check before the release, it is still written into the
  store and counted in ``BEATS_WRITTEN``. It sets no flag, is not counted in
  ``BEATS_DROPPED``, and neither changes the written count nor releases the
  slot again. Its write can come after the release, so a row requested soon
  after the release may return the lane's earlier data. If the slot is freed
  and armed again before that write, the beat may be counted into the new
  tile. Its data goes to the store place computed from the old descriptor,
  so the new tile can be released with that lane holding the old beat and
  one of its own beats uncounted.
* If it is checked after the release, it is dropped as stale.

Such a beat can only be a duplicate. With each index sent once, the count
reaches the expected count only when every beat of the tile has been
written, so no beat of the tile is granted after the release.

Descriptor port
---------------

.. list-table:: Descriptor (``desc_data``)
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - range
   * - 4:0
     - slot
     - 0 to 31
   * - 11:8
     - generation
     - 0 to 15
   * - 25:16
     - base row
     - store row of tile row 0
   * - 39:32
     - expected beat count
     - 1 to 128
   * - others
     - reserved
     - ignored

A descriptor is checked as follows, in this order:

#. A count of 0 or above 128 is refused and sets ``ERR_STATUS.DESC_COUNT``.
#. A tile that runs past the store (base row + ceil(count/8) > 32N) is
   refused and sets ``ERR_STATUS.DESC_RANGE``.

A refused descriptor never changes the table and completes its handshake
without waiting for its slot. The block does not check that the tiles of
armed slots are disjoint. Overlapping tiles overwrite each other's rows, and
keeping them apart is the loader's obligation.

Handshake
~~~~~~~~~

The loader holds ``desc_valid`` and ``desc_data`` stable until it samples
``desc_ready`` high. The transfer completes at that edge. ``desc_ready`` is
high for exactly the cycle in which the descriptor is either written into the
table (slot FREE to ARMED) or refused, and it is low at every other time,
including the whole of a core reset.

* A well-formed descriptor for a slot that is not FREE waits with
  ``desc_ready`` low until the slot is FREE, and is written then.
* A completed transfer of a well-formed descriptor therefore means that the
  slot is ARMED. Beats of the new tile sampled after the completing edge are
  checked against the new entry.
* The loader samples ``desc_ready`` high two edges after the descriptor is
  first sampled at the earliest. The port ignores the descriptor sampled at
  the edge that raises ``desc_ready`` and at the edge at which the loader
  samples it, because the loader still presents the descriptor just taken.
  The port therefore takes at most one descriptor every three cycles.
* For a refused descriptor, the loader samples ``desc_ready`` exactly two
  edges after the descriptor is first sampled. For a slot that is FREE when
  the descriptor is first sampled, it does so two edges after that or at
  edge n+4 after the slot's last drain request at edge n, whichever is
  later.
* A descriptor held across a core reset is taken after the reset as a new
  one.

Slot states
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - state
     - code
     - left by
   * - FREE
     - 0
     - a well-formed descriptor for the slot, to ARMED
   * - ARMED
     - 1
     - the written-beat count reaching the expected count, to RELEASED
   * - RELEASED
     - 2
     - a drain request with ``drain_req_last`` that passes its checks, to
       FREE
   * - (unused)
     - 3
     -

A slot that never completes stays ARMED until a core reset. A descriptor
writes the generation, the count and the base row and clears the written
count. A freed slot keeps these fields until its next descriptor. After a
core reset every slot is FREE with every field zero.

Store mapping
-------------

The store has N banks of 256 words of 128 bits. A store row R holds the 8
beats of one tile row. For beat index k of a slot with base row B:

* store row R = B + k[6:3], lane b = k[2:0]
* m = R AND ``HASH_MASK`` (10 bits), h(R) = m[2:0] XOR m[5:3] XOR m[8:6]
  XOR {0, 0, m[9]}
* linear index L = 8R + (b XOR h(R))
* bank = L mod N, bank address = L div N

The eight lanes of a row always fall in eight different banks. At N = 16 a
row lives in bank group R[0], banks 8*R[0] to 8*R[0]+7, at address R div 2.
For example, with ``HASH_MASK`` = 0x3FF and R = 341, h(R) = 2, so lane 0 is
in bank 10 and lane 3 in bank 9, both at address 170.

A tile takes at most 16 rows, so the store holds the following number of
full 2 KB tiles. Slots are 32, so at N = 20 the store has room to spare.

.. list-table::
   :header-rows: 1

   * - N
     - store rows (32N)
     - store size
     - full tiles
   * - 8
     - 256
     - 32 KB
     - 16
   * - 12
     - 384
     - 48 KB
     - 24
   * - 16
     - 512
     - 64 KB
     - 32
   * - 20
     - 640
     - 80 KB
     - 40

The SRAM contents are not cleared by a reset.

Release
-------

A slot goes RELEASED when its written-beat count reaches its expected count.
``release_valid`` is then high for one cycle with ``release_slot``. A release
leaves no earlier than the cycle after the SRAM write of the tile's last beat.

Releases wait in a queue and leave in order of completion. Slots that
complete in the same cycle form a batch and leave on consecutive cycles in
ascending slot order. Between two batches there is at least one cycle
without a release. The compute tile may request rows of a slot from the
cycle after it samples the release.

Drain port
----------

The compute tile issues at most one request per cycle. There is no ready and
every request sampled outside a core reset is taken.

* A request sampled at edge n gives ``drain_row_valid`` high at edge n+8, for
  one cycle. The latency is 8 cycles, and the specification's limit is 9.
* Lane b of the row carries beat 8*row+b of the tile, whatever bank holds
  it. Lanes whose beat index is at or above the slot's count read as zero.
* Rows of a RELEASED slot can be requested in any order, repeated or
  skipped. The request with ``drain_req_last`` frees the slot. A request
  for the slot sampled at any later edge, the next one included, is refused
  with ``DRAIN_STATE``.
* For a last request sampled at edge n, a descriptor for the same slot is
  written no earlier than edge n+3, and the loader samples ``desc_ready`` at
  edge n+4 at the earliest.
* Every row returns the tile's data as it was at release, even when the slot
  is freed and reloaded while the row is in flight.

A refused request still returns a row, with ``drain_row_error`` and
``drain_row_valid`` high and the data zero. Its ``drain_req_last`` does not
free the slot.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - condition, checked in this order
     - flag
   * - slot not RELEASED
     - ``DRAIN_STATE``
   * - row at or above ceil(count/8)
     - ``DRAIN_RANGE``

Drain schedule
~~~~~~~~~~~~~~

A request that passes its checks reserves the banks of its row for one
arbitration cycle, and writes to those banks wait (see `Requests that
meet`_). Without gaps in the reservations a write could wait for ever, so
the compute tile must keep this schedule:

* At most R = 2 requests sampled at consecutive edges may have rows that
  cover one bank.
* After such a run the next edge samples no request, or a request whose row
  does not cover that bank.

Refused requests reserve no bank and do not count in the schedule.

At N = 16 the banks of a row are its bank group R[0], so the rule reads: no
more than 2 requests in a row to one bank group. At N = 8 every row covers
every bank, so the rule limits every run of requests to 2.

We chose R = 2 because it is the shortest run that still lets the drain
reach 5 beats per cycle when every row falls on the same banks (every tile
at N = 8, or a tile of one row). The compute tile can then request a row in
2 cycles out of 3, which is 5.33 beats per cycle, where runs of 1 give only
4. A tile read in row order alternates bank groups at N = 16 and never makes
a run longer than 1.

While the schedule is kept, a port that holds a beat in its FIFO or replay
queue goes at most P·R + P − 1 = 23 cycles without a grant, for P = 8
ports. The bound follows from the arbiter's rules:

* A port offers its oldest beat whenever that beat's banks are not
  reserved. The oldest beat is the older replay entry, or FIFO 0 while the
  replay queue is empty, and it stays the oldest until it is granted.
* The round robin of a bank moves only on a grant, and no port is granted a
  reserved bank. Each loss therefore moves the waiting port at least one
  place closer to the head of that bank's order, and it wins after at most
  P − 1 losses.
* Each of these P offers can follow a run of R reserved cycles, so the
  longest wait is (P − 1)(R + 1) + R cycles. A grant of a younger beat of the
  port in the meantime only ends the count earlier.

The pipeline model checks the same bound at 2 ports, where it is 7 cycles
for R = 3 and 5 for R = 2, and finds it reached and not exceeded. The
argument above does not depend on the number of ports, so the 2-port check
confirms its form but not the 8-port figure, because the model cannot hold
8 ports within its run time. The testbench measures the 8-port case
directly (``+test=drain_schedule``). With the drain at the limit of the
schedule and all eight ports writing one bank, it sees a wait of exactly 23
cycles, and with runs of 3 it sees 31, which is the same formula at R = 3.

APB registers
-------------

The APB4 port is a slave on ``pclk``. Every register except the bridge's own
state is in the core domain, so an access crosses into ``clk`` and back and
takes a variable number of wait states. The access is decided in the core at
one ``clk`` edge, so a register read is a snapshot of one cycle.

At the nominal clocks an access that no reset cuts short takes four wait
states, or six ``pclk`` cycles with its setup phase. The first access after
a reset takes no more. The master must still accept any number of wait
states, because the count depends on the ratio of the clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x5243, [15:8] slot count (32), [7:0] N
   * - 0x004
     - ``HASH_MASK``
     - RW
     - [9:0] mask, reset 0
   * - 0x008
     - ``ERR_STATUS``
     - RW1C
     - [0] ``CREDIT``, [1] ``BEAT_STALE``, [2] ``BEAT_RANGE``,
       [3] ``DESC_COUNT``, [4] ``DESC_RANGE``, [5] ``DRAIN_STATE``,
       [6] ``DRAIN_RANGE``, [7] ``HASH_BUSY``
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     - writing [0] = 1 clears every event counter, reads 0
   * - 0x010
     - ``SLOT_BUSY``
     - RO
     - bit s set while slot s is not FREE
   * - 0x014
     - ``SLOT_RELEASED``
     - RO
     - bit s set while slot s is RELEASED
   * - 0x018
     - ``ERR_FIRST``
     - W1C, RO
     - [0] ``VALID`` (W1C), [6:4] ``KIND`` and [10:8] ``PORT`` (RO), see
       `First error`_
   * - 0x020
     - ``BEATS_WRITTEN``
     - RO
     - beats written into the store
   * - 0x024
     - ``BEATS_DROPPED``
     - RO
     - beats dropped for any reason
   * - 0x028
     - ``REPLAYS``
     - RO
     - offers that lost arbitration (a beat losing twice counts twice)
   * - 0x02C
     - ``DESC_ARMED``
     - RO
     - descriptors written into the table
   * - 0x030
     - ``DESC_REFUSED``
     - RO
     - descriptors refused
   * - 0x034
     - ``TILES_RELEASED``
     - RO
     - slots released
   * - 0x038
     - ``ROWS_DRAINED``
     - RO
     - rows returned without error
   * - 0x03C
     - ``ERRORS``
     - RO
     - error events of every kind
   * - 0x100 + 8s
     - ``SLOT_STATE(s)``
     - RO
     - [1:0] state, [7:4] generation, [15:8] expected count,
       [23:16] written count
   * - 0x104 + 8s
     - ``SLOT_BASE(s)``
     - RO
     - [9:0] base row

Field rules:

* ``HASH_MASK`` may be written only while every slot is FREE. A write while
  any slot is not FREE ends with PSLVERR, leaves the mask unchanged, sets
  ``ERR_STATUS.HASH_BUSY`` and counts in ``ERRORS``. ``apb_pstrb[0]`` enables
  bits 7:0 and ``apb_pstrb[1]`` bits 9:8.
* ``ERR_STATUS`` bits are sticky. Writing 1 clears a bit when
  ``apb_pstrb[0]`` is set. An event in the same cycle as the clear leaves its
  bit set.
* ``COUNTER_CLEAR`` acts when ``apb_pstrb[0]`` is set.
* The event counters (0x020 to 0x03C) are 32 bits wide and wrap. Every event
  counts, however many fall in one cycle. ``ERRORS`` counts each flagged
  beat, each refused descriptor, each refused drain request and each refused
  hash write.
* ``REPLAYS`` counts a beat only when it is offered to its bank and another
  port wins. A beat held back because the drain has reserved its bank, or
  waiting behind an older beat of its port, is not counted.
* Events are counted at most 6 cycles after they are seen at the ports. A
  counter holds the event from edge n+6 for a beat sampled at edge n, from
  m+5 for a drain request sampled at edge m, and from h+3 and r+3 for a
  descriptor and a release whose ready or valid is sampled at edge h or r.
* ``BEATS_WRITTEN`` and ``REPLAYS`` count an arbitration, which the ports do
  not show, from the fourth edge after it. A beat sampled at edge n is first
  offered at edge n+3, so a beat that meets no conflict, no reservation and
  no older beat is counted from edge n+7. A beat that waits is counted one
  edge later for each cycle that it waits.
* A counter read while traffic flows may therefore miss the events of the
  last 7 cycles, and reads on an idle block are exact. Events of the last 7
  cycles before a ``COUNTER_CLEAR`` write may be lost or counted after the
  clear.
* Writes to read-only registers are ignored without error.
* ``apb_pprot`` is ignored.

An access ends with PSLVERR in these cases, and changes nothing:

* the offset is not in the map (read data 0)
* a ``HASH_MASK`` write while any slot is not FREE
* the core is in reset, as defined under `Resets`_

Unmapped accesses set no flag and are not counted.

First error
~~~~~~~~~~~

``ERR_FIRST`` holds the first error event captured after it was last
cleared, so that software can tell which error was captured first without
racing the sticky bits of ``ERR_STATUS``. While ``VALID`` is 0 the register
takes the first event, and from then on it keeps it until it is cleared.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - field
     - meaning
   * - ``VALID``
     - 1 while the register holds an event; 0 after the core reset and
       after a clear, until the next event is captured
   * - ``KIND``
     - the bit number in ``ERR_STATUS`` that the event sets (0 ``CREDIT`` to
       7 ``HASH_BUSY``)
   * - ``PORT``
     - the ingress port (0 to 7) of a ``CREDIT``, ``BEAT_STALE`` or
       ``BEAT_RANGE`` event, 0 for every other kind

The other bits read as zero. While ``VALID`` is 0, ``KIND`` and ``PORT`` read
as zero too.

Capture. Every error event is captured, whether or not its ``ERR_STATUS``
bit is already set. Its capture edge is the ``clk`` edge at which it sets,
or would set, that bit, and it trails the event at the ports by a fixed
number of cycles for each kind:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - kind
     - event at the ports
     - captured at edge
   * - ``CREDIT``, ``BEAT_STALE``, ``BEAT_RANGE``
     - the beat is sampled at edge n
     - n+4
   * - ``DESC_COUNT``, ``DESC_RANGE``
     - the loader samples ``desc_ready`` high for the refused descriptor at
       edge h
     - h+1
   * - ``DRAIN_STATE``, ``DRAIN_RANGE``
     - the request is sampled at edge m
     - m+3
   * - ``HASH_BUSY``
     - the core performs the refused ``HASH_MASK`` write at edge a
     - a+1

Events are ordered by their capture edges, not by their edges at the ports.
For a beat sampled at edge n, a drain request sampled at edge m and a refused
descriptor whose ``desc_ready`` is sampled at edge h, all with errors:

* the drain error is captured first for m <= n, in the same cycle as the
  beat error for m = n+1, and after it for m >= n+2;
* the descriptor error is captured first for h <= n+2, in the same cycle for
  h = n+3, and after it for h >= n+4;
* the descriptor error and the drain error fall in one cycle for h = m+2.

The edge a at which the core performs an APB access is not seen at the
ports. We call the access window the time after the ``pclk`` edge that
samples the first cycle of the access phase (``apb_psel`` and ``apb_penable``
high) and before the ``pclk`` edge that samples ``apb_pready`` high. Edge a
and edge a+1 both fall in that window, because the acknowledge takes
several ``clk`` and ``pclk`` edges to return. A ``HASH_BUSY`` and an error at
the core ports whose capture edge falls in the access window of the refused
write can therefore be captured in either order, and when both fall in one
cycle the port error is taken by the order below.

Several events in one cycle. When more than one event is captured at one
edge while ``VALID`` is 0, or at the edge of a clear, the register takes the kind with the lowest bit number in
``ERR_STATUS``, and for the beat kinds the lowest port among those with that
kind. For example, a ``BEAT_STALE`` on port 1 and a ``CREDIT`` on port 6 in
one cycle give ``KIND`` = 0 and ``PORT`` = 6.

Clear. A write to 0x018 with ``apb_pstrb[0]`` set and ``apb_pwdata[0]`` = 1
clears the whole register (``VALID``, ``KIND`` and ``PORT`` to 0) at the edge
a at which the core performs it. An event captured at that same edge is
taken, so the register then holds it with ``VALID`` = 1. An event captured
before edge a is cleared, and the first event captured after it is taken. A
write with ``apb_pstrb[0]`` low, or with ``apb_pwdata[0]`` = 0, changes
nothing, and so do the other bits of a write. Clearing ``ERR_FIRST`` does not
clear ``ERR_STATUS``, and clearing ``ERR_STATUS`` does not clear
``ERR_FIRST``.

Seen from the ports, a clear whose access window holds the capture edges of
some events leaves the register with any one of those events, or empty until
the first event captured after the window. Which one is free. A read of
``ERR_FIRST`` shows the register as it was before edge a, so an event
captured in the read's access window may or may not be seen, while one
captured before the window is always seen.

Resets. ``ERR_FIRST`` is a core register. The core reset clears it to zero,
and no event from before the reset is captured after it, because the ports
ignore beats, descriptors and drain requests from the fall of ``rst_n`` to
edge c2 and the pipelines are cleared. The APB reset alone keeps it. A clear
that the APB reset abandons is either performed or not, and if performed, it
is performed after the ``pclk`` edge that samples its access phase and
before ``presetn`` rises, because the minimum reset length covers the
crossing. It then acts as a clear in that window. Both resets together clear
the register. A clear racing a core reset ends with PSLVERR and has no
effect, and the register is zero after the reset in any case.

Offset 0x018 was unmapped in release 1.2. Outside the core reset, no read
or write of 0x018 ends with PSLVERR. During the core reset an access there
ends with PSLVERR, as at every offset. Every other offset is mapped or
unmapped as before, and ``ERR_STATUS``, ``ERRORS`` and the other counters
count exactly as in release 1.2.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Each reset must be held low for at least 20 ns, 28 ``clk``
cycles and 4 ``pclk`` cycles, whichever is longest. That covers the 3
``pclk`` and 3 ``clk`` edges needed to clear both halves of the APB
handshake. The two resets can be asserted and released in any order and can
overlap. Both clocks must run while ``rst_n`` is low. ``pclk`` may stop while
no APB access is in flight.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - every core register: the descriptor table (every slot FREE), the
       FIFOs and replay queues, the completion counters, the release queue,
       the drain pipeline, ``HASH_MASK``, ``ERR_STATUS``, ``ERR_FIRST``
       and the counters,
       the core side of the APB handshake, and the bridge's request toggle
       and acknowledge synchronizer
     - the APB state machine, the SRAM contents
   * - ``presetn``
     - the APB state machine
     - every core register
   * - both
     - both of the above
     - the SRAM contents

Core reset (``rst_n``):

* While ``rst_n`` is low, and at edges c1 and c2, ``in_credit``,
  ``desc_ready``, ``release_valid``, ``drain_row_valid`` and
  ``drain_row_error`` are low, and beats, descriptors and drain requests
  are ignored without a flag. From c3 on every core port works. These
  outputs fall through the reset synchronizers' asynchronous clear, without
  waiting for a clock edge. The delay of that path is not bounded by the
  block's constraints.
  ``drain_row_data`` and ``release_slot`` are undefined while their valid
  is low.
* No row, release or credit owed from before the reset appears after it.
  The 8 credits of every port start again as under `Credits`_.
* For the APB port the core is in reset from the fall of ``rst_n`` up to
  and including edge p2, because the bridge sees the core reset through a
  synchronizer on ``pclk``. An access whose access phase is sampled in that
  time ends with PSLVERR. An access whose setup phase is sampled at p2 or
  later completes normally, which covers an access started in the first
  ``pclk`` cycle after the reset.
* An access that has not completed when ``rst_n`` falls ends with PSLVERR. A
  write racing the reset never takes effect, because every core register
  holds its reset value after it. Read data that comes with PSLVERR is
  undefined. Where ``apb_pready`` is already high, ``apb_pslverr`` rises
  through the reset synchronizer's asynchronous clear, without waiting for a
  clock edge. As for the core's outputs, the block's constraints do not
  bound the delay of that path.

APB reset (``presetn``):

* While ``presetn`` is low ``apb_pready`` and ``apb_pslverr`` are low, and an
  access in flight is abandoned. Both outputs fall through the APB reset
  synchronizer's asynchronous clear, without waiting for a clock edge.
* An abandoned write is either performed in the core with its own address
  and data or not performed at all.
* The bridge starts no new core access until its request and acknowledge
  toggles agree. A reset of the minimum length outlasts any acknowledge
  still on its way, so the first access after the reset takes no extra wait
  states. An access whose setup phase is sampled at p2 or later completes
  normally. The APB master must itself be in reset while ``presetn`` is low.
* The core keeps running and keeps every register.

In the shift mode ``test_mode`` = 1 connects the reset pins directly and the
minimum lengths above do not apply.

Obligations at the ports
------------------------

The block relies on the following, and does not detect a breach of them
except where a flag is named.

* Senders send a beat only while they hold a credit (``CREDIT``), take
  ``rst_n`` as their credit reset and are out of it by c12.
* Senders send each beat index of an armed tile once.
* Across a core reset, senders discard every return requested before it,
  including reads still outstanding in HBM, before descriptors are loaded
  again. Otherwise an old return can match a reloaded slot and generation
  and be counted into the new tile.
* The loader holds ``desc_valid`` and ``desc_data`` until ``desc_ready`` and
  keeps the tiles of armed slots disjoint.
* The compute tile drains only slots whose release it has sampled, and
  issues no further request for a slot after the one with
  ``drain_req_last`` until the slot is released again (``DRAIN_STATE``).
* The compute tile keeps the `Drain schedule`_.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two beats for one bank in one cycle
     - One is written, chosen by the bank's round robin over the ports. The
       other waits in its port's replay queue and retries first. The write
       order between ports is free.
   * - a drain read and a write on one bank
     - The drain goes first. Its bank group is reserved for that arbitration
       cycle and the write waits. The wait is bounded only while the compute
       tile keeps the `Drain schedule`_.
   * - two slots complete in one cycle
     - Both are released, one per cycle, in ascending slot order.
   * - a descriptor for a slot that is not FREE
     - It waits with ``desc_ready`` low until the slot is FREE.
   * - a drain request with ``drain_req_last`` and a reload of its slot in
       the same cycle
     - The descriptor waits until the slot is FREE and is then written. The
       row returns the old tile's data.
   * - a drain request right behind the one with ``drain_req_last`` for the
       same slot
     - Refused with ``DRAIN_STATE``. Its ``drain_req_last`` frees nothing.
   * - a ``HASH_MASK`` write while a slot is not FREE
     - PSLVERR, mask unchanged, ``HASH_BUSY`` set.
   * - a ``HASH_MASK`` write in the cycle in which a slot is armed or freed
     - The write is checked against the slot states of the cycle in which
       the core performs it, and either order can result. A refused write
       changes nothing, and an accepted one applies to every beat of the new
       tile, because none can arrive before the descriptor completes.
   * - a ``HASH_MASK`` write just after the last slot is freed
     - The write succeeds. Every row already requested keeps the hash of its
       request, because the drain fixes h(R) no later than the freeing of the
       slot, so its lanes are in order.
   * - a duplicate beat index
     - Written and counted again, so the slot can be released with a beat
       missing, which is then written uncounted or dropped (see `Beat
       checks`_). The sender must not send one.
   * - a drain or release and an APB read of the same slot state
     - The read shows the state before or after the change (order free),
       and its fields always belong to one cycle.
   * - an event and an ``ERR_STATUS`` clear in one cycle
     - The bit stays set.
   * - several error events captured in one cycle while ``ERR_FIRST`` is
       empty, or at its clear
     - ``ERR_FIRST`` takes the lowest ``ERR_STATUS`` bit, then the lowest
       port.
   * - an event captured in the cycle of an ``ERR_FIRST`` clear
     - ``ERR_FIRST`` holds that event with ``VALID`` = 1.
   * - an APB write racing a core reset
     - PSLVERR, and no register keeps the write.
   * - an APB access racing an APB reset
     - The access is abandoned. A write may or may not have taken effect.
