Whole sign-off run of release 1.5
=================================

This run judged the release 1.5 layout (run 3 of record r28, final DEF MD5
36fc31cf01d3efcc7509a4631b3b01bb) whole, with ``make signoff
SIGNOFF_FLAGS=--record`` at commit 8975293 in the working checkout. The
layout was already built, so the target went on to the project's checks,
the flow check and its bad case among them, and then ran ``signoff run
signoff/rcu.toml -j 6 --record``. The whole target took 3 hours 42
minutes, of which the sign-off call took 2 hours 56 minutes. The
exceptions audit of each mode took 2 hours 28 minutes (release 1.4: about
68 minutes), and ``.ci/run`` shared the machine for the first 37 minutes. The commits made while it ran change documents and runs/
only, which the sign-off command does not read.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    7 of 7 items passed, 91 s
  PASS  placement    4 of 4 items passed, 100 s
  PASS  design       14 of 14 items passed, 101 s
  PASS  grid         7 of 7 items passed, 154 s
  PASS  macros       7 of 7 items passed, 421 s
  PASS  equiv        6 of 6 items passed, 427 s
  PASS  crossings    8 of 8 items passed, 569 s
  PASS  lvs          7 of 7 items passed, 830 s
  PASS  coverage     3 of 3 items passed, 952 s
  PASS  rtl          7 of 7 items passed, 1030 s
  PASS  bench        16 of 16 items passed, 1196 s
  PASS  electrical   13 of 13 items passed, 1738 s
  PASS  parasitics   3 of 3 items passed, 1742 s
  PASS  slack        42 of 42 items passed, 1750 s
  PASS  corners      11 of 11 items passed, 1752 s
  PASS  power        4 of 4 items passed, 2685 s
  PASS  routing      6 of 6 items passed, 3022 s
  PASS  gatesim      24 of 24 items passed, 3107 s
  PASS  ir           2 of 2 items passed, 3264 s
  PASS  drc          3 of 3 items passed, 4629 s
  PASS  mutants      2 of 2 items passed, 4764 s
  PASS  exceptions   3 of 3 items passed, 10571 s
  PASS  constrained  19 of 19 items passed, 10572 s
  PASS  clocks       16 of 16 items passed, 10572 s
  PASS  sdc          21 of 21 items passed, 10575 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, and the 16 figures went to ``runs/signoff.csv``. The
notes are those of release 1.4: the rtl check proves all compare points
but 5 of 76,149 (``u_regs.dropped_q``), which rest on 20,000 random cycles;
the DRC deck ran on 141 of the die's 703 windows; LVS traces the GDS's
metal to the cells' pins with the SRAMs as black boxes; the crossings
search skips the shift mode; the mutants check leaves survivor 110, the
mutant that ``make mutant-proof`` proves changes no output.

The port register skew at SS, 35.3 ps against the bar of 35.7 ps, is the
figure nearest its limit (release 1.4: 23.2 ps). The register is
``u_drain.req_row[2]``, whose clock arrives 35.3 ps before the mean of the
2,359 port registers.

Project checks
--------------

Every project check of ``make signoff`` passed before the sign-off call:
the hand-off views and their read-back (42 items), the floorplan check of
the placed and final DEF with its bad case, the grid share (M5 17.8%, M6
19.7%, M7 28.0%) and the SLVT share, the flow check (``flow_router_drc`` 0,
setup +11.4 ps at SS, hold +6.2 ps at FF on the kit's extraction) and its
bad case (99 markers, FLOW CHECK FAIL), the scan shift through the 17
chains, the thirteen bench runs, the five four-state runs on the RTL and on
the routed netlist with their bad cases, the proof of survivor 110
(induction PASS) and of the ``ERR_FIRST`` clear rule.

Release 1.4 against release 1.5
-------------------------------

Release 1.4 from record r26, release 1.5 from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - placed cells, with and without spares
     - 99,352, 98,062
     - 100,341, 99,051
   * - setup WNS func SS, TT, FF (ps)
     - +13.5, +113.4, +156.4
     - +12.0, +113.7, +164.8
   * - setup WNS shift SS, TT, FF (ps)
     - +224.2, +368.4, +447.2
     - +240.4, +384.2, +461.0
   * - hold WNS func and shift SS, TT, FF (ps)
     - +14.1, +11.4, +6.0
     - +15.8, +10.8, +6.0
   * - logic power at TT (mW), spares included
     - 64.5 (0.3 in the spares)
     - 65.0 (0.3 in the spares)
   * - total power with the SRAMs (mW)
     - 159.4
     - 159.9
   * - port register skew at SS (ps, bar 35.7)
     - 23.2
     - 35.3
   * - static drop VDD, VSS (%)
     - 2.47, 2.53
     - 2.51, 2.38
   * - wire length (m), vias
     - 1.629, 1,459,706
     - 1.618, 1,441,153
   * - cell area (um2), utilization (%)
     - 16,680, 58.6
     - 16,753, 58.7
   * - synthesized cells
     - 76,648
     - 76,684
   * - bench, sign-off's simulation time (s)
     - 2.42
     - 3.70
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Against the release bars: setup at SS in func +12.0 ps (at least +9.6),
hold at FF +6.0 ps in func and shift (at least +4.7), logic power 65.0 mW
(at most 66). No release run was made for release 1.5 in this session, so
the bars were compared by hand and not by ``--release``.
