Ulundi-RCU release notes
========================

Release 1.6
-----------

Release 1.6 repairs the hold registers of the APB bridge, which could take
the bus at the access-phase edge that an APB reset races. The bridge's RTL
changed, so the block was implemented again from synthesis on the frozen
outline with release 1.5's floorplan, pins and spare pattern (record r31).
The layout (final DEF MD5 734c4ec9f049fd1345b3b8707a252846) was rebuilt
by ``make signoff`` in a fresh clone of commit 35b0a43 with an empty build
folder, which passed every project check (record r32). The whole sign-off
run with ``--record`` in that clone ended with SIGNOFF PASS and wrote the
figures that the release run compares (record r33). Its release run, ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 66ea60a,
ended in SIGNOFF PASS with the release bars and the record compared
(record r34). The project's release targets for setup, hold and logic power
are compared by hand with record r33's figures.

Changes
~~~~~~~

* APB bridge, APB reset: the hold registers for address, write flag, write
  data and strobes take the bus at the edge that samples a setup phase. A
  flop that registers ``apb_psel`` and not ``apb_penable`` closes them at
  the next edge, and they stay closed until the acknowledge. The edge that
  samples the first access-phase cycle, which a master entering reset can
  race with any of its outputs, takes nothing from the bus but the request
  toggle. An abandoned write is therefore performed with its own address,
  data and strobes or not at all. Before, the core could perform it with
  bits of the master's reset values.
* Bench: ``apb_reset`` abandons 24 ``HASH_MASK`` writes whose data bits
  reach the master's reset value 5 to 45 ps before the edge that samples the
  first access-phase cycle, with ``presetn`` and every master output falling
  5 to 45 ps after it. The mask must then read old or new. All 24 read the
  mixed word on release 1.5's bridge.
* Closing: after the power recovery, the buffer that feeds a clock leaf with
  a port register more than 30 ps after the mean at either corner is sized up
  one step. The routed tree of the new netlist had put input registers
  36.7 ps after the mean at SS, against the 35.7 ps bar.
* Interface: the descriptor Handshake section now gives when a descriptor
  completes for a slot freed just before it is first sampled.

Figures
~~~~~~~

From records r29 (release 1.5) and r33 (release 1.6):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - placed cells, with and without spares
     - 100,341, 99,051
     - 100,654, 99,364
   * - setup WNS at SS, func and shift
     - +12.0 ps, +240.4 ps
     - +11.9 ps, +252.1 ps
   * - hold WNS at FF, func and shift
     - +6.0 ps, +6.0 ps
     - +6.1 ps, +6.1 ps
   * - logic power at TT in the workload run
     - 65.0 mW with the spares (estimate)
     - 64.9 mW with the spares (estimate)
   * - port register skew at SS (bar 35.7 ps)
     - 35.3 ps
     - 32.5 ps
   * - static IR drop, VDD and VSS, 2.0 mW per SRAM
     - 2.51%, 2.38% (estimate)
     - 2.52%, 2.56% (estimate)

Known limitations
~~~~~~~~~~~~~~~~~

* The placed cells without the spares (99,364) miss the release 1.2 bound
  of 97,895 and the aim of 95,000, and are listed in the sign-off pending
  list.
* An access must find the bridge idle at its setup phase, or the core can
  perform it with the hold registers' older contents. An APB reset of the
  minimum length ensures that.
* The new bench case drives only data bits ahead of the edge. Address,
  write flag and strobes that change before it, and master outputs that
  fall at different times after it, are not driven.
* The limitations of release 1.5 on ``apb_pslverr``'s rise through a reset
  synchronizer's clear, the spares, the views' port drivers, the
  typical-only SRAM view and sign-off's own notes still hold.

Release 1.5
-----------

Release 1.5 repairs two faults of the APB bridge around resets and restores
the flow check's test of the router's DRC markers. The bridge's RTL changed,
so the block was implemented again from synthesis on the frozen outline
with release 1.4's floorplan, pins and spare pattern (record r28). The
layout (final DEF MD5 36fc31cf01d3efcc7509a4631b3b01bb) passed the whole
sign-off run with ``--record`` at commit 8975293 (SIGNOFF PASS, 28
checks, record r29). Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` as one command in a fresh clone of commit fb1c784
with an empty build folder, rebuilt the same layout and ended in SIGNOFF
PASS with the release bars, 29 checks, every recorded figure within 2%
(record r30). The project's release targets for setup, hold and logic
power are compared by hand with these runs' figures.

Changes
~~~~~~~

* APB bridge, core reset: a core reset that falls after the response is
  registered, in the last ``pclk`` cycle of an access, now turns it into
  PSLVERR through the asynchronous clear of the bridge's copy of the core
  reset. Before, 20 of the 112 fall positions of a sweep over an access
  ended OKAY although the reset had undone the access.
* APB bridge, APB reset: the hold registers for address, write flag, write
  data and strobes load at every ``pclk`` edge while the bridge is idle,
  from the setup phase on, so an APB reset racing the first access-phase
  edge can no longer make the core perform the previous access.
* Bench: ``reset_sweep`` drops ``rst_n`` at every 250 ps step of a read, a
  ``HASH_MASK`` write and each clear, and the master expects PSLVERR for
  every access cut before its completing edge. The four-state run
  ``apb_reset_race`` makes ``presetn`` unknown at the access-phase edge of a
  read and checks that no register of the register unit is unknown or
  changed, on the RTL and on the routed netlist. ``apb_reset`` abandons a
  write with ``clk`` slowed 29 times, which kills the mutant that lets the
  hold registers follow the bus during a crossing. The first two failed on
  the old bridge, and the third on that mutant.
* Flow check: it fails on router DRC markers that ``signoff/pending`` does
  not list, and ``make flow-check-bad`` shows it failing on a copy of the
  routed block with obstructions over one cell's wires. Both run in CI and
  in ``make signoff``.
* Closing: the power recovery holds the ten worst paths into each end
  within 20 ps of the worst setup slack, and within 35 ps if it is taken
  back. Holding one path an end within 10 ps, as in release 1.4, it was
  taken back on the new netlist and left 66.5 mW of logic power.
* Interface: the first credit pulse after a core reset is sampled at c18;
  either clock may run slower in any ratio; each reset lasts at least
  20 ns, 28 ``clk`` and 4 ``pclk`` cycles; both clocks run during a core
  reset; refused drain requests reserve nothing; a refused descriptor
  completes two edges after it is first sampled, and one for a FREE slot
  as the interface's Handshake section gives; and
  the event counters trail the ports by at most 6 cycles, the arbitration
  counters by 4 edges from the arbitration.

Figures
~~~~~~~

From the record runs r26 (release 1.4) and r29 (release 1.5):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - placed cells, with and without spares
     - 99,352, 98,062
     - 100,341, 99,051
   * - setup WNS at SS, func and shift
     - +13.5 ps, +224.2 ps
     - +12.0 ps, +240.4 ps
   * - hold WNS at FF, func and shift
     - +6.0 ps, +6.0 ps
     - +6.0 ps, +6.0 ps
   * - logic power at TT in the workload run
     - 64.5 mW with the spares (estimate)
     - 65.0 mW with the spares (estimate)
   * - port register skew at SS (bar 35.7 ps)
     - 23.2 ps
     - 35.3 ps
   * - static IR drop, VDD and VSS, 2.0 mW per SRAM
     - 2.47%, 2.53% (estimate)
     - 2.51%, 2.38% (estimate)
   * - control mutants caught
     - 19 of 20
     - 19 of 20

Known limitations
~~~~~~~~~~~~~~~~~

* The placed cells without the spares (99,051) miss the release 1.2 bound
  of 97,895 and the aim of 95,000, and are listed in the sign-off pending
  list.
* ``apb_pslverr`` can now rise through a reset synchronizer's asynchronous
  clear, a path that the block's constraints do not bound, like the falls
  of the other handshake outputs.
* The port register skew at SS is 0.4 ps under its bar.
* The limitations of release 1.4 on the spares, the views' port drivers,
  the typical-only SRAM view and sign-off's own notes still hold.

Release 1.4
-----------

Release 1.4 is the block of the chip's next base-layer tape-out. The
``ERR_FIRST`` change of release 1.3 is back in ``rtl/`` and ``tb/``, so the
RTL is again the one description of the silicon, and spare cells are
designed in, so that a fix after this tape-out can change metal only. The
block is implemented again from synthesis on the frozen outline, with the
floorplan, SRAM row and grid as released and the pins of release 1.3.
The layout (final DEF MD5 552513bb8a3822704c58f6428591b3c6) passed the
whole sign-off run with ``--record`` at commit dd81433 (SIGNOFF PASS, 28
checks, record r26). Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` as one command in a fresh clone of commit c60ef30
with an empty build folder, rebuilt the same layout and ended in SIGNOFF
PASS with the release bars, 29 checks, every recorded figure within 2%
(record r27).

Changes
~~~~~~~

* RTL and bench: release 1.3's patched copy exactly (``ERR_FIRST`` in
  ``rcu_regs``, 7 flops, and its bench), so a diff against that copy is
  empty. The ``ERR_FIRST`` crossing is in ``signoff/rcu.toml``, and its
  proof is ``make err-first-proof``, run in CI and by ``make signoff``.
  Survivor 109's proof passes again on the new RTL.
* Bench: inside the twelve runs, beats, descriptors and drain requests at
  c1, c2 and c3 after a core reset (``core_reset``), beats written in the
  cycle that completes their slot and a duplicate granted after its slot is
  freed and armed again (``reload``), and duplicates that meet bank
  conflicts and replay (``conflicts``). The interface now says where such a
  late duplicate's data goes, and that only a duplicate can be late.
* Spare cells: 86 clusters of 15 cells (two scan flops, eleven gates and
  their own tie cells), 1,290 cells and 149 um2, placed by the new stage
  ``spares`` after global placement, locked, with the gates kept from every
  repair. The farthest standard-cell row position is 27.1 um from a spare
  flop, against the 30 um that the plan derives from a fix's setup budget
  (the *Ulundi-RCU plan*, section Spare cells; review rows 37 to 51). The
  flow check holds the spares on the placed and the final DEF to the record
  and the plan.
* Pins: placed from ``flow/pin_table.txt``, written from release 1.3's
  abstract, and checked against it in the layout and the abstract. The
  hand-off LEF equals release 1.3's line for line but for its header.
* Closing: the power recovery leaves alone the paths within 10 ps of the
  worst, on which it had finished under its margin and been taken back
  (record r25).
* The release 1.3 ECO configuration, its patches and its make targets are
  gone; its scripts stay as the functional-ECO method.

Figures
~~~~~~~

From the record runs r21 (release 1.3) and r26 (release 1.4):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - placed cells, with and without spares
     - 98,942
     - 99,352, 98,062
   * - setup WNS at SS, func and shift
     - +12.6 ps, +224.0 ps
     - +13.5 ps, +224.2 ps
   * - hold WNS at FF, func and shift
     - +6.1 ps, +6.1 ps
     - +6.0 ps, +6.0 ps
   * - logic power at TT in the workload run
     - 64.0 mW (estimate)
     - 64.5 mW with the spares (estimate)
   * - port register skew at SS (bar 35.7 ps)
     - 30.9 ps
     - 23.2 ps
   * - static IR drop, VDD and VSS, 2.0 mW per SRAM
     - 2.59%, 2.37% (estimate)
     - 2.47%, 2.53% (estimate)
   * - control mutants caught
     - 19 of 20
     - 19 of 20

Known limitations
~~~~~~~~~~~~~~~~~

* The placed cells without the spares (98,062) miss the release 1.2 bound
  of 97,895 and the aim of 95,000, and are listed in the sign-off pending
  list.
* The spares serve small fixes on ends with about 50 ps of setup slack or
  more; the I3 loop, synchronizers, reset flops and larger changes need a
  base-layer change. No metal-only fix has been carried out.
* Every chain is longer by its spare flops, so the test patterns change.
* The limitations of release 1.3 on the views' port drivers, the
  typical-only SRAM view and sign-off's own notes still hold.

Release 1.3
-----------

Release 1.3 adds the first-error register ``ERR_FIRST`` at APB offset 0x018
as a functional ECO on the release 1.2 layout, and kills the mutant
survivor that release 1.2 left without a test. ``rtl/`` and the release's
stage scripts are unchanged, the bench gains only the survivor's test, and
``make final`` still rebuilds the release 1.2 layout (final DEF MD5
d829e29bebeabec9855ee719de147247). The ECO layout is that of commit 89a931c
(final DEF MD5 631d1340854c16b9301a503f18a08435), which the whole sign-off
run of its own configuration with ``--record`` passed (SIGNOFF PASS, 29
checks, record r21). The release run on commit 683ca36, made from a fresh
clone with an empty build folder, rebuilt both layouts with the same
checksums and ended the ECO configuration's sign-off in SIGNOFF PASS with
the release bars, every recorded figure within 2% (record r22). The release
1.2 configuration's sign-off in that run was stopped after 11 checks had
passed. That configuration then ran whole with ``--record`` on the rebuilt
layout and passed (SIGNOFF PASS, 28 checks, the figures of record r17 to
the last digit, record r23), and its release run in a fresh clone of
commit 7d345b5 rebuilt both layouts with the same checksums and ended in
SIGNOFF PASS with the release bars, followed in the same clone by the ECO
configuration, which passed the release bars again (record r24).

Changes
~~~~~~~

* Interface: ``ERR_FIRST`` holds the first error captured after it was
  cleared, with its kind and, for the beat errors, its port. Offset 0x018 no
  longer ends with PSLVERR outside the core reset. The capture edge of each
  kind, the order of events in one cycle, the clear and the resets are
  specified in the *Ulundi-RCU interface*, section First error, and the
  review of that text is rows 27 to 36 of the design review.
* Interface: a beat checked before its slot's release and written after it
  is counted in ``BEATS_WRITTEN`` but changes neither the written count nor
  the release, and a credit pulse counts one edge early. Both describe the
  unchanged RTL.
* Bench: the ``errors`` run sends a duplicate that completes a slot while
  its last beat is still on its way (record r19), which kills survivor 111.
  The reference model and the runs ``errors``, ``registers``,
  ``core_reset``, ``apb_reset``, ``both_resets``, ``reset_sweep`` and
  ``random`` test ``ERR_FIRST`` (``eco/tb.patch``). The twelve runs stay.
* RTL patch ``eco/rtl.patch``: the register and its read-mux word in
  ``rcu_regs``, 7 flops.
* ECO stages ``patch_netlist``, ``patch_timing`` and ``patch_final`` on the
  release 1.2 database, with the sign-off configuration
  ``signoff/rcu_eco.toml`` and its [frozen] table (the *Ulundi-RCU plan*,
  section Functional ECO of release 1.3, and record r20).
* ``make eco-proof`` proves the register unit's ``ERR_FIRST`` against a
  reference, since a clear that drops an event of its own edge cannot be
  seen at the ports.
* Hand-off views: the Liberty models, the SPEF and the reference pins of
  the hand-off SDC are now computed on the routed DEF extracted as sign-off
  extracts it, for both layouts. Their read-back gives sign-off's setup at
  SS, where the layout tool's own extraction had read about 35 ps lower
  (record r23). The abstract is unchanged.
* ``make netlist-four-state`` and ``make eco-netlist-four-state`` run the
  four four-state runs on the routed netlists with the kit's cell models;
  all pass (record r23).
* ``make signoff`` builds both layouts in a make call of its own before the
  project's checks, which under ``make -j`` could start ahead of them.

Figures
~~~~~~~

From the record runs r17 (release 1.2, equal in r23 but for the control
mutants, 19 of 20) and r21 (release 1.3):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - cells added, removed, resized, moved
     -
     - 425, 18, 0, 0
   * - nets rerouted
     -
     - 782
   * - placed cells
     - 98,535
     - 98,942
   * - setup WNS at SS, func and shift
     - +14.3 ps, +438.8 ps
     - +12.6 ps, +224.0 ps
   * - hold WNS at FF, func and shift
     - +6.1 ps, +6.1 ps
     - +6.1 ps, +6.1 ps
   * - logic power at TT in the workload run
     - 64.3 mW (estimate)
     - 64.0 mW (estimate)
   * - port register skew at SS (bar 35.7 ps)
     - 32.6 ps
     - 30.9 ps
   * - static IR drop, VDD and VSS, 2.0 mW per SRAM
     - 2.60%, 2.38% (estimate)
     - 2.59%, 2.37% (estimate)
   * - control mutants caught
     - 18 of 20
     - 19 of 20

Known limitations
~~~~~~~~~~~~~~~~~

* The hand-off views read +4.1 ps of hold at FF on the input path from
  ``scan_in[4]``, with no driving cell at the port; the chip's driver adds
  to it.
* The placed cells (98,942) miss the release 1.2 bound of 97,895 and the aim
  of 95,000, and are listed in the sign-off pending list.
* The chain that takes the new flops (chain 14) is seven flops longer, so
  its test patterns change.
* The ECO rerouted 782 nets, five clock leaves among them, and moved the
  clock arrival of released registers by up to 7.1 ps at SS.
* The limitations of release 1.2 below still hold, but for survivor 111,
  which a test now kills, and the figures above.

Release 1.2
-----------

Release 1.2 is release 1.1 with the clock power taken at its cause and the
FF hold margin won back at its cause. Its layout is that of commit 1561473
(final DEF MD5 d829e29bebeabec9855ee719de147247), which the whole sign-off
run with ``--record`` judged (record r17). It passed (SIGNOFF PASS,
28 checks). The release run on commit 5bfa789, made from a fresh clone with
an empty build folder, rebuilt the same layout (final DEF of the same
checksum), ended in SIGNOFF PASS with the release bars and reproduced the
figures of the record run within 2% (record r18).

Changes
~~~~~~~

* RTL: the I1 beat registers of each port (row, lane, slot and data, 1,168
  flops in all) load only with a valid beat in I0, and the generation, base
  and count of each descriptor slot (704 flops) only on the slot's write or
  in reset, each behind the existing clock-gate wrapper. Nothing changed at
  the ports. 217 clock gates and 20,632 gated flops, against 177 and 18,760.
  The change's review is rows 19 to 26 of the design review.
* The clock tree may use the x4f and x6f SLVT buffers, which the tree
  builder sizes to each cluster's load.
* Leaf buffers that clock mostly input registers are fed from one tree
  level higher, within the port register bar, so that the input paths need
  fewer hold buffers.
* A closing stage after the ECO stage extracts the routed block as sign-off
  does, recovers power on setup slack over 12 ps at SS, and repairs setup to
  11 ps and hold to 6 ps on that SPEF, in two passes. The ECO stage's hold
  margin is 8 ps in place of 14, and the global-route stage has no hold
  repair of its own.
* The ECO stage's port buffers keep the port on its own net, so that the
  hand-off netlist and SPEF agree.

Figures
~~~~~~~

From the record run on the layout of commit 1561473, against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells, hold buffers
     - 97,895, 2,240
     - 98,535, 2,634
   * - cell area
     - 17,137 um2
     - 16,582 um2
   * - logic power at TT in the workload run
     - 72.9 mW
     - 64.3 mW (estimate)
   * - setup WNS at SS, func and shift
     - +9.6 ps, +401.9 ps
     - +14.3 ps, +438.8 ps
   * - hold WNS at FF, func and shift
     - +2.3 ps, +2.3 ps
     - +6.1 ps, +6.1 ps
   * - port register skew at SS (bar 35.7 ps)
     - 19.0 ps
     - 32.6 ps
   * - static IR drop, VDD and VSS, 2.0 mW per SRAM
     - 2.58%, 2.73% (estimate)
     - 2.60%, 2.38% (estimate)
   * - SLVT share
     - 14.9%
     - 8.9%

Known limitations
~~~~~~~~~~~~~~~~~

* The placed cells (98,535) miss the release bound of 97,895 and the aim of
  95,000, and are listed in the sign-off pending list.
* The mutants check names a new survivor 111, which neither a test nor a
  proof covers, since the bench is locked in this release. It is listed in
  the sign-off pending list.
* A chip that times the block flat should check hold inside it at FF (the
  *Ulundi-RCU integration notes*, section Clocks and resets).
* Sign-off's DRC deck checked 334 of the die's 703 windows, in the record
  run and in three runs of the drc check alone with other seeds (record
  r17). The other windows are not checked by the deck.
* The limitations of releases 1.0 and 1.1 below still hold, but for the
  figures above and the FF hold margin.


Release 1.1
-----------

Release 1.1 is release 1.0 with the cells and power that the closure spent
taken back where the breakdown showed their cause. The RTL, the outline,
the constraints and the testbench are those of release 1.0. Its layout is
that of commit 3dc90d6, which the whole sign-off run with
``--record`` passed (record r13). The release run on commit 16a743e, made
from a fresh clone with an empty build folder, rebuilt the same layout
(final DEF of the same checksum), ended in SIGNOFF PASS with the release
bars and reproduced the figures of the record run within 2% (record r14).

Changes
~~~~~~~

* The port buffers of the ports on a budget are the delay cell HB4xp67, so
  that the path from pin to register covers most of its own hold. The hold
  buffers fell from 3,942 to 2,240.
* The setup repairs after the clock tree may remove buffers again, where
  they were kept before. A port buffer that this removed is put back by a
  scripted step of the ECO stage, and the flow check fails any port that
  meets logic without a repeater.
* The layout scripts call only OpenROAD's commands and a few procs in the
  tools folder, which hold the layout tool's own commands.
* The flow pins 5 layout threads, at which the release layout was made.

Figures
~~~~~~~

From the record run on the layout of commit 3dc90d6, which the release
run reproduced, against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - placed cells, hold buffers
     - 104,094, 3,942
     - 97,895, 2,240
   * - cell area
     - 17,493 um2
     - 17,137 um2
   * - logic power at TT in the workload run
     - 73.6 mW
     - 72.9 mW (estimate)
   * - setup WNS at SS, func and shift
     - +14.3 ps, +411.1 ps
     - +9.6 ps, +401.9 ps
   * - hold WNS at FF, func and shift
     - +4.7 ps, +4.7 ps
     - +2.3 ps, +2.3 ps
   * - port register skew at SS (bar 35.7 ps)
     - 35.5 ps
     - 19.0 ps
   * - static IR drop, VDD and VSS, 2.0 mW per SRAM
     - 2.54%, 2.80% (estimate)
     - 2.58%, 2.73% (estimate)
   * - SLVT share
     - 17.9%
     - 14.9%

Known limitations
~~~~~~~~~~~~~~~~~

* The release aimed at 95,000 placed cells and 66 mW of logic power, and
  misses both (97,895 cells, 72.9 mW). The open items are listed in the
  sign-off pending list.
* The hold margin at FF is +2.3 ps at sign-off. A chip that times the
  block flat should check hold inside it at FF (the *Ulundi-RCU integration
  notes*, section Clocks and resets).
* Sign-off's DRC deck checked 336 of the die's 703 windows, in the
  release run and in three runs of the drc check alone with other seeds
  (record r14). The other windows are not checked by the deck.
* The limitations of release 1.0 below still hold, but for the placed
  count and the figures above.

Release 1.0
-----------

Release 1.0 is the RCU as one flat hard block on ASAP7 with the routing
stack cut to M1 to M7, closed at 1.4 GHz. Its layout is that of commit
fba6848. The release run on commit 751cd8a, made from a fresh clone with an
empty build folder, ended in SIGNOFF PASS with the release bars and
reproduced the figures of the record run within 2%.

Contents
~~~~~~~~

* RTL in Verilog (``rtl/``), with the SRAMs, clock gates and synchronizers
  behind wrappers, at ``NUM_BANKS`` = 16.
* The self-checking testbench with its reference model (``tb/``) and
  thirteen runs, the two protocol models (``model/``), and the proof of the
  one surviving mutant.
* Constraints for the functional and scan-shift modes (``constraints/``).
* The flow from the seven-layer technology set-up to GDS (``flow/``,
  ``mk/``, ``tools/``), with its ECO stage and checks.
* The sign-off configuration with the locked limits (``signoff/``).
* The hand-off views, built by ``make handoff`` into ``build/rcu``: routed
  database and GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at
  each corner, SDC for func and shift, the grid track-share report and the
  static drop report. The *Ulundi-RCU integration notes*, section Hand-off
  views, lists them.

Figures
~~~~~~~

From the release run on the layout of commit fba6848:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, func and shift
     - +14.3 ps, +411.1 ps
   * - hold WNS at FF, func and shift
     - +4.7 ps, +4.7 ps
   * - static IR drop, VDD and VSS, 2.0 mW per SRAM
     - 2.54%, 2.80% (estimate)
   * - power at TT in the workload run
     - 168.5 mW, 94.9 mW of it in the SRAMs (estimate)
   * - grid track share, M5, M6 and M7
     - 17.8%, 19.7%, 28.0%
   * - SLVT share
     - 17.9%
   * - placed cells, hold buffers
     - 104,094, 3,942
   * - die
     - 367.632 x 185.760 um (68,291 um2)
   * - intake, drain, drain latency
     - 5.106 and 5.061 beats per cycle, 8 cycles

Known limitations
~~~~~~~~~~~~~~~~~

* ``fakeram_256x128`` has a typical-only Liberty and no GDS. Every path
  through an SRAM, and the power and IR figures, are estimates. The SRAMs
  are empty cells in the GDS and black boxes in DRC and LVS.
* The block's hold at FF is 4.7 ps at sign-off. The flow's extraction reads
  gated clock subtrees faster than sign-off's, so the ECO stage keeps 14 ps
  of hold margin.
* Writes are bounded at 23 cycles only while the compute tile keeps the
  drain schedule (at most two requests in a row to one bank group). The
  pipeline model checks the bound at 2 ports, the bench at 8.
* The inputs assume a minimum delay of 0 from the mean clock arrival at the
  block's registers. The Liberty models, timed from the pins, therefore show
  hold requirements of about the tree's insertion delay, and the chip must
  time the block with propagated clocks.
* The mutants check still names survivor 111, which the project's proof
  (``make mutant-proof``) shows to change no output.
* Power is taken without glitches, from a simulation without cell delays.
