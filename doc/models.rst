Ulundi-RCU protocol models
==========================

We check the block's protocols with two explicit-state Murphi models in
``model/``. The message model covers the credit, slot, drain and APB
handshake protocols as messages between independent agents. The pipeline
model covers the ingress path from I2 to the SRAM write cycle by cycle,
including the replay queue and the drain reservation. Both are run at the
smallest size at which requests collide.

``make model`` generates each verifier with rumur, compiles it with
``-O2 -mcx16`` and runs it on 4 threads. The target fails on an error
trace, a failed invariant, assertion or liveness property, a deadlock, or a
run longer than 300 s. It is not part of CI.

Results
-------

=========  ==========================================  ===========  ===========  ========  ========
Model      Size                                        States       Rules fired  Run time  Result
=========  ==========================================  ===========  ===========  ========  ========
message    1 slot, 2 ports, 1 credit each, tiles of    17,108,208   116,063,160  168 s     no error
           1 or 2 beats, 3 generations, 1-bit hash
pipeline   2 ports, 2 banks, slots of 3 and 2 beats,   2,717,724    26,480,299   234 s     no error
           3 credits and FIFO entries on port 0,
           1 on port 1, reservation runs up to 3
           cycles
=========  ==========================================  ===========  ===========  ========  ========

Run times are wall-clock on 4 threads of the shared build machine. Fields
that hold no information in a state (empty queue entries, the slot's
generation and count while FREE, the bridge's hold registers once request
and acknowledge agree) are undefined, so they do not multiply the states.

Message model
-------------

Each agent is a set of rules that fire in any order. These agents are
modeled: the senders of two ingress ports, the ingress logic with its owed
credit counters, the descriptor loader, the slot table with the store of one
slot, the compute tile that takes releases and sends drain requests, an APB
master, the APB bridge in ``pclk`` and its core side in ``clk``. The request
and acknowledge toggles cross through synchronizers modeled as channels that
update at any time and are cleared by the reset of their destination.

A message that a state does not expect is an error. Examples are a beat
arriving with the FIFO full, a credit that would take a sender past its
capacity, a release while the compute tile still holds the slot, a drain of
a slot that is not RELEASED, and an acknowledge for which the core did not
carry out the request.

Both resets can be asserted at any point. ``rst_n`` clears the core, the
senders' credits and their pending returns, the compute tile's drain state,
and the bridge's request toggle and acknowledge synchronizer. Its two
synchronized copies release independently in ``clk`` and ``pclk``. The
senders leave their credit reset one by one, and the first credit pulse
waits until every sender is out of it. ``presetn`` clears only the bridge
state machine and abandons the master's access. A held descriptor survives
a core reset and is accepted after it.

The following properties are checked:

- Credits are conserved on every port: sender credits, credits in flight,
  beats in the block and owed credits add up to the capacity.
- Ownership: a beat is written only into an ARMED slot of its own
  generation, a stale beat is never written and a beat of the armed tile is
  never dropped.
- Data: every lane of a drained row was written by the tile being drained,
  under the hash mask that the drain uses.
- Order: a slot is RELEASED only with every lane written, and no row is
  read before release. The hash mask changes only while no written data is
  resident.
- APB: every request is carried out once, and an access ends with the
  response of its own request.
- Progress: once resets stop, every armed tile can be drained, every held
  descriptor accepted and every APB access ended (a liveness property).

Left out of the message model:

- The ingress pipeline. A beat is looked up, written or dropped in one step,
  and its credit is owed in that step.
- Beat and descriptor range errors, and drain requests that end in an error.
  The compute tile sends drain requests only for a slot that it has seen
  released and has one request outstanding.
- Event counters, ``ERR_STATUS`` and every register except ``HASH_MASK``.
- Generation wrap. An assumption discards states in which a stale beat
  waiting in the block matches a slot generation that has come round again,
  since the FIFO empties long before 16 reloads.
- Reset lengths in cycles. The model takes the minimum reset length as an
  ordering: the ``pclk`` copy of the core reset releases only after the
  bridge has ended its access.

Pipeline model
--------------

Every ``cycle`` rule is one ``clk`` cycle, with the inputs of that cycle
as parameters: a beat or a stale beat per port and the drain reservation
for the next cycle. A beat enters I2 with its lookup result. A stale beat
is dropped there and its credit is owed. The FIFO holds 3 decoded entries
per port. The reload of a released slot is a rule of its own between two
cycles, which stands for the last drain request at the end of the earlier
cycle.

I3 follows the RTL's rule. The candidates are taken oldest first (the older
replay entry, the younger replay entry, FIFO 0, FIFO 1), and a candidate
whose bank is reserved is skipped. FIFO 1 is a candidate only while a
replay entry is free. Each bank grants by round robin and registers the
grant. Then, in the same cycle:

- A granted replay entry leaves, and the younger entry becomes the older.
- FIFO 0 moves into a free replay entry whenever it is not granted, whether
  it was offered or not, and is popped. Whether an entry is free is taken at
  the start of the cycle, so FIFO 0 does not move into an entry that a
  grant empties in that cycle.
- A granted FIFO 1 is popped behind the move of FIFO 0, so the port pops two
  entries and no entry leaves from the middle of the FIFO.
- With both replay entries full FIFO 0 stays where it is, offered or not.

The owed count adds every pop and drop of the cycle, and one credit pulse
is registered at the end of the cycle while the count is not zero, as in
the RTL. The completion count is taken from the registered grants in I4,
completed slots enter the release queue in slot order, and
``release_valid`` is registered from the queue head. The SRAM write is at
the end of I5.

Beat lane ``l`` of slot ``s`` goes to bank ``(s + l) mod 2``, so the two
slots collide on both banks. Slot 0 holds a tile of 3 beats and slot 1 a
tile of 2, so bank 0 takes three beats and bank 1 two. The drain reserves at
most one bank per cycle, freely chosen, but never the same bank for more
than three cycles in a row. At this scale one bank stands for a quad of
banks, so readiness is decided per bank.

Port 0 has 3 credits and FIFO entries, and port 1 has 1 credit and sends no
stale beats. Port 0 carries the cases of a single port, and port 1 is there
to contest a bank. We chose 3 credits and runs of 3 reserved cycles because
that is the smallest size at which a FIFO beat can lose behind a full
replay queue. Both replay entries must then wait on one reserved bank while
a third beat of the port is already in the FIFO.

The third beat on bank 0 is what a grant of FIFO 1 needs. Two FIFO entries
can only build up while the replay queue is full, because FIFO 0 leaves in
every cycle in which a replay entry is free. Port 0 fills both replay
entries with beats for bank 0 while it is reserved and queues a third one
behind them in FIFO 0, with a beat for bank 1 in FIFO 1. The bank is free
for one cycle, in which the older replay entry is granted, and reserved
again in the next, in which only FIFO 1 is ready. With two beats per bank
the replay queue could fill only through a loss to the other port, which
needs a third beat on the bank as well.

The following properties are checked:

- Credits are conserved on every port. The owed count never exceeds the
  credits.
- Every beat that was sent is held in exactly one pipeline register, FIFO or
  replay entry until it is written, and is written exactly once, in its own
  bank.
- The FIFO never holds more than its capacity, FIFO 1 is never granted
  while the replay queue is full, and the replay entries stay in age order.
- ``release_valid`` is high only after the SRAM write of the tile's last
  beat.
- A port that holds queued beats waits at most 7 cycles without a grant.

The starvation bound follows from the round robin. With reservation runs of
at most R cycles and P ports, the oldest candidate of a port can wait a
run, lose the bank once to each other port, and wait another run after
each loss, so a port waits at most P·R + P − 1 cycles. The model gives
exactly this value at both run lengths that we tried:

=====  ===========  ===========  ==========  ============================
R      limit        states       run time    result
=====  ===========  ===========  ==========  ============================
2      5            1,296,261    103 s       no error
2      4            665,149      27 s        port starved, 9 cycles
3      7            1,893,397    157 s       no error
3      6            1,056,442    67 s        port starved, 11 cycles
=====  ===========  ===========  ==========  ============================

In the trace at R = 3 the port's beat waits 3 reserved cycles, loses the
bank to the other port in the free cycle and waits 3 more reserved cycles.
In the RTL the bound holds only for the same limit on the drain's runs,
because the drain has priority and may hold one bank group for as long as
the compute tile asks. The *Ulundi-RCU interface* states that limit as an
obligation of the compute tile and carries the bound to 8 ports (section
"Drain schedule").

To show that the rule's cases are reached, we ran copies of the model with
an invariant that must fail on the case. These were reached:

- A FIFO beat offered and lost while both replay entries are full, so it
  stays in the FIFO. The trace has 7 cycles: one port sends two beats for
  bank 0 and one for bank 1, bank 0 is reserved for 3 cycles, and the other
  port wins bank 1.
- A FIFO pop and an I2 drop on one port in one cycle, which adds two owed
  credits, in 6 cycles.
- A grant of FIFO 1, which pops two FIFO entries in one cycle. The copy
  fails after 677,041 states and 21 s, with a trace of 9 cycles: port 0 waits
  two cycles for its first credit, sends three beats for bank 0 and one for
  bank 1, and bank 0 is reserved for 3 cycles, free for one and reserved
  again. ``make model-witness`` makes the copy and fails if it finds no
  such grant.

The first two were found with both ports at 3 credits and 2 beats per tile
and were not run again at the present size. The table of wait bounds above
was taken at that size as well.

Left out of the pipeline model:

- I0 and I1, the descriptor handshake and the drain itself. A released slot
  is reloaded in one step once its release has been seen.
- The data path. In the RTL the write-out register follows the offered beat
  and a free replay entry follows FIFO 0, and the model tracks beat
  identities only.
- Two ports with deep queues at once. Port 1 holds one credit and sends no
  stale beats, so its FIFO never holds two entries, it never grants FIFO 1
  and it never drops a beat in I2. Both ports run the same logic, and port
  0 covers these cases alone, but their meeting in one cycle is not
  checked. The sizes that keep both ports at 3 credits do not finish in
  five minutes. With 3 beats on bank 0 and 3 credits on both ports, the
  witness copy alone took 7,005,132 states and 568 s to reach the FIFO 1
  grant. With port 1 at one credit but still sending stale beats, the whole
  model took 3,919,501 states and 354 s. The run time of the present size
  (234 s) leaves little margin on a loaded machine.
- An owed count that grows by two pops and a drop in one cycle. The model
  can now reach it on port 0, but no witness was run for it.
- Every FIFO 1 grant in the RTL. ``+test=conflicts`` drives the traffic for
  this case (a bank group held for eight cycles behind a full replay queue,
  with contested beats after it), and the idle check finds every credit
  returned, but no bench check counts FIFO 1 grants.

Findings and decisions
----------------------

Neither model finds an error in the protocol as specified. Writing them
forced these decisions, which the interface specification and the plan
state:

- The drain latches h(R) in the same step in which it schedules the request
  and frees the slot (edge n+2 in the RTL). A hash write can then be
  accepted before the last row is read without changing that row.
- A reload can arm the slot while the last row's read is still in flight,
  so the row's data belongs to the old tile until the read. The message
  model relies on the write path being longer than the read path. In the
  RTL a waiting reload is written at n+3 at the earliest, and a beat of the
  new tile reaches its SRAM write at n+8, after the read at n+5.
- The bridge's hold registers (address, write data) are not cleared by
  ``presetn``. A request that is in flight across an APB reset is still
  carried out with its own data, and the bridge waits for its acknowledge
  before the next access.
- The core's read-data register has no reset, so the bridge must take it
  only after its own acknowledge. The model makes the register undefined at
  every new request to catch a read of an older response.
- The ``pclk`` copy of the core reset must stay asserted until the bridge
  has ended a held access with PSLVERR.
- Credits start only when every sender is out of its credit reset.
- ``release_valid`` is registered from the head of the release queue,
  which places it after the last SRAM write. A release taken straight from
  the completion count would come one cycle early.

Counterexamples and bench tests
-------------------------------

To confirm that each property can fail, we ran the models with one rule of
the design changed. Each trace below repeats a review case or a hazard, and
the bench run named with it repeats the case on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 18 7 51

   * - rule changed
     - failing property
     - steps
     - bench run
   * - owed count adds one credit per cycle
     - credits conserved
     - 6
     - ``+test=reload``. A stale beat right behind each valid beat on one
       port, so a FIFO pop and an I2 drop fall in one cycle. The idle check
       finds every credit returned.
   * - release taken from the completion count without the queue register
     - release before the last write
     - 9
     - ``+test=reload``. Two-beat tiles whose beats arrive back to back on
       one port. The reference model checks every release of every run
       against the tile's last write.
   * - drain read takes the hash mask at the read
     - row lane under another hash
     - 19
     - ``+test=conflicts``. A hash write in each cycle around the last drain
       request, with the row data checked.
   * - bridge toggles not cleared by the core reset
     - request carried out twice
     - 13
     - ``+test=core_reset``. An accepted hash write as the last access before
       a core reset alone, then a read of ``HASH_MASK``, which must return
       0. ``+test=reset_sweep`` repeats it in each cycle of a transfer.
   * - senders keep their credits through ``rst_n``
     - credits conserved
     - 10
     - ``+test=core_reset``. A core reset alone in mid-traffic, with the
       sender model resetting its credits.
   * - bridge starts an access before request and acknowledge agree
     - acknowledge without the access
     - 12
     - ``+test=apb_reset`` (``presetn`` during reads, then a read) and
       ``+test=reset_sweep`` (``presetn`` in each cycle of a transfer, then
       the first access after it).

While the message model was written, its first hash-mask invariant failed on
a trace in which the loader's reload armed the slot before the last row was
read. The invariant was too strong, but the trace is the case of a reload
sent right behind the last drain request. ``+test=reload`` sends the reload
in the same cycle as the last drain request and one cycle after it, and
checks the row data.
