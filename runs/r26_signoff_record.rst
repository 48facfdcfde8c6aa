Whole sign-off run of release 1.4
=================================

This run judged the release 1.4 layout whole, with ``make signoff
SIGNOFF_FLAGS=--record`` at commit dd81433 in the working checkout. The
layout (final DEF MD5 552513bb8a3822704c58f6428591b3c6, run 5 of record
r25) was already built, so the target went on to the project's checks and
then ran ``signoff run signoff/rcu.toml -j 6 --record``, which took
1 hour 22 minutes. The whole target took 1 hour 46 minutes. The commits made while it ran
change documents and runs/ only, which the sign-off command does not read.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 41 s
  PASS  placement    4 of 4 items passed, 41 s
  PASS  design       14 of 14 items passed, 45 s
  PASS  structure    7 of 7 items passed, 48 s
  PASS  grid         7 of 7 items passed, 73 s
  PASS  crossings    8 of 8 items passed, 164 s
  PASS  lvs          7 of 7 items passed, 433 s
  PASS  macros       7 of 7 items passed, 526 s
  PASS  equiv        6 of 6 items passed, 754 s
  PASS  coverage     3 of 3 items passed, 786 s
  PASS  parasitics   3 of 3 items passed, 812 s
  PASS  electrical   13 of 13 items passed, 813 s
  PASS  slack        42 of 42 items passed, 815 s
  PASS  corners      11 of 11 items passed, 815 s
  PASS  bench        16 of 16 items passed, 976 s
  PASS  rtl          7 of 7 items passed, 983 s
  PASS  power        4 of 4 items passed, 1300 s
  PASS  ir           2 of 2 items passed, 1545 s
  PASS  gatesim      24 of 24 items passed, 1583 s
  PASS  routing      6 of 6 items passed, 1761 s
  PASS  drc          3 of 3 items passed, 2424 s
  PASS  mutants      2 of 2 items passed, 2531 s
  PASS  exceptions   3 of 3 items passed, 4891 s
  PASS  clocks       16 of 16 items passed, 4891 s
  PASS  constrained  19 of 19 items passed, 4891 s
  PASS  sdc          21 of 21 items passed, 4893 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The 16 figures went to ``runs/signoff.csv``; the rows
of the release 1.3 ECO configuration, which no longer exists, were taken
out of the file by hand. The notes are those of release 1.3: the rtl check
proves all compare points but 5 of 76,159 (``u_regs.dropped_q``), which
rest on 20,000 random cycles; the DRC deck ran on 141 of the die's 703
windows; LVS traces the GDS's metal to the cells' pins with the SRAMs as
black boxes; the crossings search skips the shift mode; the mutants check
leaves survivor 109, which ``make mutant-proof`` proves changes no output.

Project checks
--------------

Every project check of ``make signoff`` passed before the sign-off call:

* the hand-off views and their read-back (42 items), with the abstract's
  2,405 signal pins on the pin table's shapes; the LEF equals release 1.3's
  line for line but for the writer's header
* the floorplan check of the placed and the final DEF (58.6% utilization,
  2,405 pins equal to the table, 1,290 spares in 86 clusters, the farthest
  row position 27.1 um from a spare flop against 30 um), with its bad case
* the grid share (M5 17.8%, M6 19.7%, M7 28.0%) and the SLVT share
* the scan shift through all 17 chains of the routed netlist
* the thirteen bench runs, the four four-state runs on the RTL and on the
  routed netlist, and their bad cases
* the proof of survivor 109 (induction PASS) and of the ``ERR_FIRST`` clear
  rule, each with its bad case failing

Release 1.3 against release 1.4
-------------------------------

Release 1.3 from the record run of its ECO configuration (record r21),
release 1.4 from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - placed cells, with and without spares
     - 98,942
     - 99,352, 98,062
   * - spare cells (clusters)
     - none
     - 1,290 (86)
   * - setup WNS func SS, TT, FF (ps)
     - +12.6, +91.1, +126.9
     - +13.5, +113.4, +156.4
   * - setup WNS shift SS, TT, FF (ps)
     - +224.0, +363.1, +438.9
     - +224.2, +368.4, +447.2
   * - hold WNS func SS, TT, FF (ps)
     - +15.1, +9.7, +6.1
     - +14.1, +11.4, +6.0
   * - hold WNS shift SS, TT, FF (ps)
     - +15.1, +9.7, +6.1
     - +14.1, +11.4, +6.0
   * - logic power at TT (mW), spares included
     - 64.0
     - 64.5 (0.3 in the spares)
   * - total power with the SRAMs (mW)
     - 158.8
     - 159.4
   * - port register skew at SS (ps, bar 35.7)
     - 30.9
     - 23.2
   * - static drop VDD, VSS (%)
     - 2.59, 2.37
     - 2.47, 2.53
   * - wire length (m), vias
     - 1.618, 1,446,316
     - 1.629, 1,459,706
   * - cell area (um2), utilization (%)
     - 16,615, 58.5
     - 16,680, 58.6
   * - bench, simulation time of the twelve runs (s)
     - 2.80
     - 2.42
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The bench of the twelve runs grew by the four cases of release 1.4: 140,064
to 148,173 simulated cycles. Timed around each run of the built binary
(best of five, summed) the twelve runs took 5.49 s before and 5.70 s after.

Spares
------

The 1,290 spare cells draw 0.30 mW of the logic power at TT, nearly all of
it the 172 flops' internal clock power (the tree's leaf wires to them are
counted in the tree). Sign-off's placement, routing, DRC and LVS checks take
them like any cell, and its equiv, rtl and gatesim checks pass with them
present, with no setting.

Not checked here
----------------

The release bars were not applied (``--release`` is record r27's). The
bench's simulation time is the sign-off command's figure and depends on the
machine's load, so the before-and-after of the new cases is the timed
comparison above. No flat chip-level hold run was made, and every path
through an SRAM and the power and drop figures rest on the typical-only
SRAM view and are estimates.
