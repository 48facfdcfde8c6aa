Ulundi-RCU design review
========================

The plan was reviewed against the requirements before any design work. Each
row below is a fault that was shown with a concrete case worked through the
plan, together with the fix that went into the plan and the
*Ulundi-RCU interface*, and the bench run, assertion, model or flow run that
covers it. Rows 12 to 15 come from a later reading of the same plan and were
fixed in the same way. Rows 16 and 17 come from the closure of the
routed block and changed the interface and the plan. Rows 27 to 36 review
the first-error register of release 1.3 and rows 37 to 51 the spare cells
of release 1.4.

Bench runs are named by their plusarg (``+test=NAME``). The message model and
the pipeline model are the two Murphi models run by ``make model``, described
in the *Ulundi-RCU protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The FIFO was popped on the registered replay occupancy while two
       beats were still in I1 and I2. Three beats of one port to a bank
       group reserved by the drain in three successive cycles met two replay
       entries, and the third was lost after its credit had gone back, so
       the tile never completed.
     - high
     - Lookup and address decode moved ahead of the FIFO. I3 offers the
       oldest of replay 0, replay 1, FIFO 0 and FIFO 1 whose bank is not
       reserved and pops the FIFO itself. A loser moves into a free replay
       entry or stays in the FIFO.
     - ``+test=conflicts`` (three beats of one port meet a group reserved in
       three successive cycles, at every alignment), the bench's idle check
       that every complete tile is released and every credit has come back,
       pipeline model
   * - 2
     - The intake estimate of 5.2 beats per cycle assumed three candidates
       present in every cycle. With two or three stages between the FIFO pop
       and I3 the queue models gave 4.5 to 4.9 beats per cycle, under the
       required 5.
     - high
     - Pipeline as in row 1 with a fourth candidate, which gives 5.16 to
       5.37 at 16 banks. 20 banks with a new macro placement is the fallback.
     - ``+test=workload`` (``FIGURE intake_beats_per_cycle`` and
       ``FIGURE drain_beats_per_cycle`` against 5.0)
   * - 3
     - A descriptor for slot 5 arrived in the cycle of the ``drain_req_last``
       request for slot 5 and was refused because the slot was not yet FREE.
       Every beat of the new tile was then dropped.
     - medium
     - A well-formed descriptor for a busy slot waits with ``desc_ready`` low
       until the slot is FREE.
     - ``+test=reload`` (reload in the cycle of the last drain request and
       in the cycle after it), message model
   * - 4
     - A hash-mask write taken at n+4, after the last slot had gone FREE,
       changed h(R) before the lane permutation of the last row at n+7, so
       its lanes came out swapped.
     - medium
     - h(R) is computed at n+2 and carried with the drain command to n+7.
     - ``+test=conflicts`` (mask write in each cycle around the last drain
       request, row data checked), message model
   * - 5
     - A core reset alone cleared the core's toggles but not the bridge's.
       After the release the core replayed the last held write, and a read
       after the reset returned the old hash mask. A read could also
       complete with cleared data inside a 4.3 ns window.
     - high
     - The bridge's request toggle and acknowledge synchronizer are also
       cleared by the synchronized core reset. ``presetn`` clears the APB
       state machine only, no access starts until request and acknowledge
       agree, and the core's read-data register has no reset. The core reset
       lasts at least 20 ns, which covers 3 ``pclk`` and 3 ``clk`` edges.
     - message model with each reset, ``+test=reset_sweep`` (each reset and
       both in each cycle of an APB transfer), the first access after each
       reset in ``+test=core_reset``, ``+test=apb_reset`` and
       ``+test=both_resets``
   * - 6
     - With synchronous resets behind an asynchronously asserted
       synchronizer, ``desc_ready`` stayed high one edge into the reset and a
       descriptor was taken with ``rst_n`` low. A counter behind its own
       clock gate kept its count through the reset.
     - high
     - Handshake outputs are gated by their domain's synchronized reset, and
       every clock-gated register with a reset has the reset in its gate
       enable.
     - ``+test=core_reset`` (reset asserted with beats, descriptors, drain
       requests and an APB read active), bench check that every handshake
       output is low in reset and at c1 and c2, four-state simulation after
       reset
   * - 7
     - After a core reset alone the block sent 8 new credits to a sender
       that still held 8. With 16 credits the sender overran the FIFO and a
       beat was lost.
     - medium
     - Senders take ``rst_n`` as their own credit reset. A beat sent without
       a credit is dropped and flagged as a credit violation.
     - bench sender resets its credits with ``rst_n``,
       ``+test=core_reset`` in mid-traffic with the idle check of the credits
       held, message model
   * - 8
     - There were no range checks. At 12 banks slot 31 at base row 496
       wrapped onto the rows of slot 7, a beat index past its slot's count
       overwrote the next slot, and a count of 0 never completed.
     - medium
     - Descriptors with a count of 0 or above 128, or with rows past the
       store, are refused and flagged. Beats at or past the count are
       dropped and flagged. The tiles that fit at each bank count are
       stated.
     - ``+test=errors``, with the reference model checking every flag
   * - 9
     - With all ingress logic in the north band, that band held about 87% of
       the cell area (10,500 of 16,700 um2) as well as the 1,150-bit write
       broadcast and the west pin wires. The south band held about 10%.
     - medium
     - The FIFO and replay data storage moved to the south-west band. The
       offered beat's data crosses the SRAM row on M5 and M7 over the
       western pairs.
     - floorplan check (cell density per band) at the first placement,
       congestion map at global route (runs record)
   * - 10
     - The routing budget left out the pins beside the SRAM row. With an
       8 um channel the east strip was 12.2 um wide, with 676 vertical
       tracks for 768 pin wires.
     - medium
     - The channel is 7.5 um and the strips are derived from it. Up to 500
       M6 tracks over each end pair are kept for pin escape, with sparse M6
       straps there, and the aspect may go to 2.1:1.
     - first global route, overflow and congestion at both ends of the row
       (runs record)
   * - 11
     - ``test_mode`` had no load, so sign-off would report an unread input
       and a shift-mode case analysis that matched nothing.
     - low
     - In the test mode ``test_mode`` selects the reset pins in place of the
       reset synchronizer outputs.
     - sign-off structure and exception checks in both modes
   * - 12
     - A FIFO pop in I3 and a stale-beat drop in I2 fell due on one port in
       the same cycle. ``in_credit`` carries one pulse per cycle, so one
       credit was lost for good, and after eight such cycles the port hung.
     - high
     - Each port keeps a count of credits owed (0 to 8). Pops and drops add
       to it, up to two per cycle, and one pulse leaves per cycle while it
       is not zero.
     - ``+test=reload`` (a stale beat right behind each valid beat on one
       port), pipeline model invariant that credits are conserved
   * - 13
     - A descriptor for a RELEASED slot was taken into the descriptor
       register and completed its handshake before the slot was armed. The
       loader issued the reads, the beats came back while the slot was
       still RELEASED and were dropped, and the slot never completed.
     - high
     - ``desc_ready`` is high only in the cycle in which the descriptor is
       written into the table or refused, and the loader holds
       ``desc_valid`` until then. A completed transfer of a well-formed
       descriptor means that the slot is ARMED.
     - ``+test=reload`` (a reload waits behind a released tile that is
       drained late), message model
   * - 14
     - Returns requested before a core reset alone arrived after it, matched
       a slot reloaded with the same generation and were counted, so the
       slot was released with beats missing.
     - high
     - Senders discard every return requested before a core reset,
       including reads still outstanding in HBM, before descriptors are
       loaded again. This is a sender obligation and the block cannot detect
       a breach.
     - ``+test=core_reset`` (the bench sender discards its queued returns at
       the reset, and traffic after it reuses the generations from before)
   * - 15
     - The block and the senders release their reset synchronizers
       separately. A first credit pulse sent two cycles after the release
       was missed by a sender still in reset, which then ran with 7 credits
       until the next reset.
     - medium
     - No credit pulse leaves before c16, the 16th ``clk`` edge after
       ``rst_n`` rises, and every sender must be out of its credit reset by
       c12.
     - ``+test=core_reset`` (four senders leave their credit reset at c12),
       bench check that no credit pulse is sampled before c16 after every
       reset, message model (senders leave their credit reset one by one)

   * - 16
     - The compute tile requested rows of one bank group in every cycle.
       The drain goes first, so a write to that group waited for as long as
       the run lasted, and the pipeline model's bound held only for a limit
       on the drain's runs that the interface did not state.
     - medium
     - The interface states a drain schedule of at most two requests in a
       row to one bank group, which still reaches 5.33 beats per cycle, and
       a wait bound of P·R + P − 1 = 23 cycles at 8 ports.
     - ``+test=drain_schedule`` (drain at the limit of the schedule, all
       ports on one bank, bench assertion on the 23-cycle wait),
       ``make bench-wait-case`` (runs of three must fail it), pipeline model
       at 2 ports
   * - 17
     - The estimate of 78,000 to 85,000 placed cells left out the port and
       hold buffers. The routed block places 104,094 cells, with 3,942 hold
       buffers, about half on the inputs, whose minimum delay is 0 from the
       mean clock arrival.
     - low
     - The plan gives the placed cells by group and derives the hold delay
       that every input needs. The size stays under the sign-off limit.
     - flow report after the ECO stage, sign-off ``size``
   * - 18
     - With buffer removal allowed in the setup repairs after the clock
       tree, a port can lose its own buffer. On the first release 1.1
       layout ``scan_out[8]`` shared its net with the logic after the last
       flop of its chain, and sign-off's electrical check failed it.
     - medium
     - The ECO stage puts a buffer back on such a port next to its pin, and
       the flow check fails a port that meets logic without a repeater (seen
       failing on the layout before the fix).
     - ``make flow-check``, sign-off ``electrical``

Clock gating of release 1.2
---------------------------

Release 1.2 puts two groups of registers that took a clock in every cycle
behind the clock-gate wrapper (record r11, first opportunity): the I1 beat
fields of each port (row, lane, slot and data, 146 bits) load only with a
valid beat in I0, and the generation, base and count of each descriptor slot
(22 bits) load only on the slot's write or in reset. The change was read
against the requirements before it was written, with each case below worked
through cycle by cycle and run in lockstep against the old modules on random
and directed traffic (Icarus and Verilator, 200,000 cycles at 8, 12, 16 and
20 banks, every output compared in every cycle, reset included). No case
changed a port. Two copies of the change with a wrong enable (``i1_valid``
in place of ``i0_valid``, the write enable without reset) were caught by
the same lockstep runs. The lockstep benches served this reading only and are
not kept. The runs named in the table are the lasting cover.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 19
     - A beat in I0 in the cycle the I1 enable closes, back-to-back beats,
       a beat after an idle gap. The gate latches ``i0_valid`` in the low
       phase after the beat enters I0, so the beat loads at the same edge as
       before and a following idle cycle keeps it with ``i1_valid`` low.
     - none
     - No fault.
     - the 13 bench runs, unchanged, ``+test=random`` among them
   * - 20
     - A replay or a grant in the cycle the I1 enable closes. The replay
       queue, the write-out register and the grant logic read only FIFO and
       replay registers, never I1.
     - none
     - No fault.
     - ``+test=conflicts``, ``+test=random``
   * - 21
     - Stale I1 fields. Without a beat, I1 keeps the last one where the old
       code took whatever I0 held, and the bank vector reaches the head and
       replay bank registers in places at or past the occupancy. Each is read
       only behind its valid bit, which only a push sets, so no port
       changes. The old and new ingress are equal at the ports but not
       register by register.
     - low
     - No change. The equivalence of the netlist is against the new RTL.
     - the bench, which compares every port with its reference model;
       ``make equiv`` and sign-off ``equiv`` for the netlist
   * - 22
     - After reset I1 and the four bank vectors stay unknown until the
       port's first beat (two cycles after reset in the old code). In RTL
       every use is masked by a valid bit. A netlist that restructures the
       request OR tree could let an unknown reach ``request`` and the grant.
     - low
     - No change while the runs below pass. Otherwise the bank select would
       be ANDed with ``push`` in I2.
     - ``make bench-four-state`` (each reset alone and both, from an unknown
       start), sign-off ``gatesim`` (the netlist from three random starts
       and from all ones). A four-state run of the netlist was not made.
   * - 23
     - A descriptor write in the cycle its slot is freed or released, writes
       to two slots in successive cycles, a refused write, a core reset in
       the arm cycle. The load condition ``arm | ~rst_n`` with the fields
       forced to 0 in reset is the old next state folded into the gate.
     - none
     - No fault.
     - ``+test=reload``, ``+test=errors``, ``+test=core_reset``,
       ``+test=reset_sweep``
   * - 24
     - Scan shift and capture through the new gates. ``scan_en`` opens both
       gates in shift, and capture controls them through ``i0_valid`` and
       the slot write, both scan flops.
     - none
     - No fault.
     - ``make scan-check`` (a pattern through every chain of the routed
       netlist, 17 chains), sign-off ``slack`` in shift mode
   * - 25
     - Setup of the gate enables. The ICG takes its enable 42 to 46 ps
       before its own clock, which runs ahead of the leaves, so an enable
       has 60 to 90 ps less than a register input. ``core_rst_n`` now feeds
       the 32 slot gates.
     - medium
     - No change needed: every gate enable meets setup at SS in the layout.
     - sign-off ``slack`` (clock-gating checks at SS, TT and FF)
   * - 26
     - Hold into the gated fields. About 1,900 paths run directly from
       ungated registers (``i0_data``, ``i0_tag``, the descriptor input
       register) into gated ones, with about 10 ps left at FF before skew.
     - medium
     - The tree builder balances the gated leaves with the ungated ones
       (I1 leaves 5 to 10 ps ahead of I0 at FF in the layout), and the hold
       repair covers the rest.
     - sign-off ``slack`` (hold at FF in func and shift)

First-error register of release 1.3
------------------------------------

Release 1.3 adds ``ERR_FIRST`` at offset 0x018 as an ECO on the release 1.2
layout (see the *Ulundi-RCU interface*, section First error). Its
specification was read against the requirements alone before the patch was
written, with several errors in one cycle, an error in the cycle of the
clear, each reset alone in mid-traffic, an access in the first cycle after
each reset, an access racing the core reset and scan shift through the new
flops worked edge by edge. Rows 27 to 34 are its findings, and rows 35 and 36
were found while the bench was written from the fixed text. The capture
delays and the port orders derived from them were recomputed and found
right, and so were a refused ``HASH_MASK`` write followed by a read, the
resets table and the unmapped offsets.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 27
     - A clear of 0x018 whose access phase is sampled at p1 after ``rst_n``
       falls. The text said that no access to 0x018 ends with PSLVERR and
       also that a clear racing the core reset does.
     - medium
     - PSLVERR only during the core reset, as at every offset.
     - ``+test=core_reset`` (the first access after each reset is a read,
       a clear or a write of 0), ``+test=reset_sweep`` (a clear against
       each reset kind in each of 36 cycles of the transfer)
   * - 28
     - ``CREDIT`` on port 3 is captured, ``ERR_FIRST`` alone is cleared, and
       ``CREDIT`` comes again on port 5. The bit is already set, so the
       event had no capture edge by the text.
     - medium
     - Every event is captured at the edge at which it sets, or would set,
       its bit.
     - ``+test=errors`` (every kind on every port with ``ERR_STATUS`` left
       set), ``make err-first-proof``
   * - 29
     - Two beat errors captured inside the access window of a clear. The
       outcome was tied to the edge a, which is not seen at the ports, and
       the same held for a read.
     - medium
     - The outcomes at the ports are stated: any one of the window's
       events, or empty until the first event after it. A read shows the
       register before edge a.
     - ``+test=registers`` (a clear swept through 48 offsets against a beat
       error, both outcomes seen inside the window)
   * - 30
     - A clear abandoned by ``presetn`` 2 ns into its access. The window in
       which it may act had no end.
     - medium
     - If performed, it acts after its access phase and before ``presetn``
       rises.
     - ``+test=apb_reset`` (eight abandoned clears, and an error sent after
       the reset is never cleared)
   * - 31
     - ``HASH_BUSY`` is captured at a+1, which the text allowed to fall after
       the window, where it could tie with a later beat error.
     - low
     - Both a and a+1 lie in the window, and a tie goes to the port error.
     - ``+test=errors`` (a refused mask write racing a drain error across
       the whole write)
   * - 32
     - A write of 0x70 with ``pstrb[0]``. RW1C read as if ``KIND`` could be
       cleared by its own bits.
     - low
     - ``VALID`` is W1C and clears the whole register, ``KIND`` and ``PORT``
       are RO.
     - ``+test=registers`` (the clear at each byte address, writes that
       must change nothing)
   * - 33
     - The chain that takes the seven flops was not named, so the shift
       check could not know its length.
     - low
     - Stitched by location like every core flop, with chain lengths taken
       from the stitched netlist.
     - ``make scan-check`` (17 chains, with the seven flops stitched by location)
   * - 34
     - Wording: "first" where the first captured is meant, ``VALID`` after a
       clear with an event of the same edge, the drain edge named n in the
       table and m in the text.
     - low
     - Text fixed.
     - none needed
   * - 35
     - A clear that drops an event captured at its own edge behaves at the
       ports exactly like a correct clear performed one edge later, so no
       bench run can catch it.
     - medium
     - The rule is proved on the register unit against a reference, and a
       copy whose clear drops the event fails the proof.
     - ``make err-first-proof``
   * - 36
     - A beat on port 6 sampled one edge before the sender samples a credit
       pulse was taken without a flag. When a pulse counts as held was not
       stated.
     - low
     - The interface states that the block counts a pulse one edge early.
       Unchanged RTL.
     - ``+test=errors`` (the credit-less beat is sent just after a pulse is
       spent)

Checked without a fault
-----------------------

The same reading found no fault in the following:

* the store mapping at 8, 12, 16 and 20 banks for several masks (no two beats
  share a bank and address, and every row falls in 8 banks)
* the drain reservation against the two-cycle write path, and the release
  against the last write (write at t+2, earliest read at t+9)
* slot reuse against a row read in flight, and the drain latency of 8
* the crossbar cycle (410 to 450 ps), the read paths (300 and 515 ps) and
  the port budgets at SS, which rest on the typical-only SRAM model and are
  estimates
* the flop estimate (see the *Ulundi-RCU plan*, section Flops and cells)
* a static drop of 9 to 16 mV against 21 mV with the logic spread evenly, an
  estimate until the drop analysis of the routed block

Spare cells of release 1.4
--------------------------

The plan's section Spare cells was read against the requirements and the
rest of the plan alone before the flow placed the spares for release, with
fixes of each kind, two fixes side by side, timing at SS and FF, the
channel mouths, power, scan and the clock tree worked through. Rows 37 to 51
are its findings. The first pattern had 37 clusters with a 45 um limit; the
denser pattern of the fixes below is the one released.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 37
     - A fix of a gate and an inverter on the drain sequencer's median end
       (108.7 ps at SS) with the +9.6 ps target leaves 84 ps for the detour,
       which the NAND2 detour reaches at 30 um; the plan allowed 45 um
       (about 120 ps), more than the median slack of three control units.
     - high
     - The limit is derived from that fix and is 30 um. Three staggered
       lines a band at a step of 30.5 um, three clusters a strip: 86
       clusters, the farthest row position 27.1 um from a spare
       flop on the placed layout.
     - ``make check-floorplan`` and ``make check-floorplan-final`` (limit
       30 um), record r25
   * - 38
     - A second fix of the same kind near the first finds the nearest
       cluster used and travels at least 41 um to the next, over the
       budget.
     - medium
     - With the denser pattern the next cluster of a line is 30.5 um away
       and the lines 14 to 21 um apart, and three clusters lie
       within 30 um of the median row position.
     - plan, section Spare cells (Pattern), record r25
   * - 39
     - The I3 loop and the ingress control were not in the slack table, and
       no detour (38 ps at the least) fits the loop's 11 ps.
     - medium
     - The ingress units are in the table, and the plan states that the I3
       loop and every end with less slack than the shortest detour take no
       fix through spares.
     - plan, section Spare cells (Distance)
   * - 40
     - The functional-ECO section said a change such as release 1.3's could
       be made in metal alone; it took 285 gates, 7 flops and 121 buffers,
       far more than the spares within reach of one place.
     - medium
     - Claim removed; the plan states the size of change the spares carry
       near one place and that larger ones need a base-layer change.
     - plan, sections Spare cells (Mix) and Functional ECO of release 1.3
   * - 41
     - Every spare flop was on ``clk``, so a new register in the APB bridge
       would need a crossing; a synchronizer stage or a flop with an
       asynchronous reset has no spare at all.
     - medium
     - One cluster at the APB bridge has its flops on ``pclk``, in chain 16.
       Synchronizer and reset-flop fixes are stated as base-layer changes.
     - ``make scan-check`` (chain 16 with the two ``pclk`` spares), plan
   * - 42
     - SRAM input hold at a channel mouth rests on the early SRAM clock with
       about 2 ps of margin at FF; a shortfall hits a whole input bus, far
       more than the delay cells within reach.
     - medium
     - The plan names the metal-only remedy: the bank's SRAM clock buffer
       takes its input from an earlier or later net of the tree.
     - plan, section Spare cells (Flow); sign-off ``slack`` (hold at FF)
   * - 43
     - The spare flops are not don't-touch, so a power recovery or setup
       repair could resize them or swap their flavour, and the budget
       assumes LVT SDFHx1.
     - medium
     - The tree builder needs them free. The flow check holds every spare's
       master and place on the final DEF, so such a change fails it; none
       happened in release 1.4.
     - ``make check-floorplan-final``
   * - 44
     - The rule "inputs on the tie-low net" fails for a stitched flop's SI,
       and a hold buffer on a chain link breaks "output open".
     - low
     - The check and the plan exempt a flop's CLK, SE and SI and let its
       output drive its chain link, hold buffers included.
     - ``make check-floorplan-final``, ``make check-cases``
   * - 45
     - A fix's reroute can move clock leaves; release 1.3's moved arrivals
       by up to 5.0 ps at FF, more than the +4.8 ps of hold of the worst
       input path in shift.
     - low
     - A metal-only fix routes only the nets whose pins change and keeps
       every other net's wiring, the clock nets' above all.
     - plan, section Spare cells (Flow)
   * - 46
     - A fix that adds a register next to a gated branch may need a delay
       cell per bit at FF, and a cluster has two.
     - low
     - The plan says such a fix budgets its hold cells from the clusters
       around it.
     - plan, section Spare cells (Scan and clock tree)
   * - 47
     - The worked fix took its inverter from another cluster 27.9 um off,
       and the hold fix claimed more hold gain than its added delay.
     - low
     - Both fixes worked again on the release 1.4 layout, with every spare
       from one cluster and the gains as the timer gives them.
     - plan, section Spare cells (Two fixes on paper), ``make spare-budget``
   * - 48
     - The tie-high example (an unused AOI22 pair) needs a 0, not a 1.
     - low
     - Example corrected to an unused OAI22 pair or a NAND2 used as an
       inverter.
     - none needed
   * - 49
     - The cluster's widths add to 6.426 um, not 6.21.
     - low
     - Figures corrected (1.735 um2 a cluster).
     - none needed
   * - 50
     - Each tie-low cell drives 23 inputs; a fanout limit below that would
       fail sign-off on every tie net, which repair may not touch.
     - low
     - Neither the Liberty nor the constraints limit fanout; sign-off's
       electrical check notes the same.
     - sign-off ``electrical``
   * - 51
     - "Every row" took in the channel interiors, 65 to 74 um from any
       spare, and the metric was not named.
     - low
     - The distance is Manhattan. The floorplan removes the channel rows
       but the mouths', and those count.
     - ``make check-floorplan``

The same reading found no fault in the counts of cells, clusters and
flops, the flop clock power against the 66 mW bound, the utilization
against the flow check's tolerance, the wire length and overflow from the
spares, the scan chain lengths and a used flop's place in its chain, a set
or clear flag with its registered output in one cluster, a gated register
built from an ungated spare with an AOI22 feedback mux, a spare gate
inserted into an existing path at FF (hold only improves), the clock and
``scan_en`` hookup, the locked places, and the four-state runs and the
equivalence with the spare flops present.
