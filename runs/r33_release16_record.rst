Sign-off record of release 1.6
==============================

This run judged the release 1.6 layout (run 3 of record r31, final DEF MD5
734c4ec9f049fd1345b3b8707a252846) whole and wrote the figures that the
release run compares. It is the sign-off call ``signoff run
signoff/rcu.toml -j 6 --record --out build/signoff/rcu``, made again in the
fresh clone of commit 35b0a43 of record r32, on the files that ``make
signoff`` had built there from an empty build (the layout, the hand-off
views and every project check, all passed). The commits after 35b0a43 up to
this run change documents, pictures and runs/ only, none of which the
sign-off command reads.

The call ran from 04:47 to 07:56, 3 hours 9 minutes, and its largest
process held 14.9 GB. From 06:16 the project's layout and checks were
rebuilt beside it in a second clone (record r34), and from 07:40 ``.ci/run``
ran in a third, a fresh clone of commit e78d9f3 with an empty ``HOME``: it
passed the CI steps 14 of 14 and ended at 08:30 with exit status 0. The exceptions audit of each mode took 2 hours 44 minutes
(05:12 to 07:56); its fact file of the func mode at SS holds 120,000 lines
(record r29: 119,994).

::

  signoff 1.6d: rcu (block, asap7)
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 114 s
  PASS  size         2 of 2 items passed, 137 s
  PASS  placement    4 of 4 items passed, 150 s
  PASS  structure    7 of 7 items passed, 159 s
  PASS  grid         7 of 7 items passed, 219 s
  PASS  crossings    8 of 8 items passed, 549 s
  PASS  equiv        6 of 6 items passed, 881 s
  PASS  lvs          7 of 7 items passed, 1068 s
  PASS  bench        16 of 16 items passed, 1264 s
  PASS  macros       7 of 7 items passed, 1264 s
  PASS  coverage     3 of 3 items passed, 1483 s
  PASS  parasitics   3 of 3 items passed, 1507 s
  PASS  electrical   13 of 13 items passed, 1507 s
  PASS  slack        42 of 42 items passed, 1514 s
  PASS  corners      11 of 11 items passed, 1514 s
  PASS  rtl          7 of 7 items passed, 1705 s
  PASS  power        4 of 4 items passed, 2952 s
  PASS  routing      6 of 6 items passed, 3949 s
  PASS  ir           2 of 2 items passed, 4002 s
  PASS  gatesim      24 of 24 items passed, 4049 s
  PASS  drc          3 of 3 items passed, 5444 s
  PASS  mutants      2 of 2 items passed, 5561 s
  PASS  exceptions   3 of 3 items passed, 11328 s
  PASS  clocks       16 of 16 items passed, 11332 s
  PASS  constrained  19 of 19 items passed, 11333 s
  PASS  sdc          21 of 21 items passed, 11339 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_intake_beats_per_cycle=5.106 bench_drain_beats_per_cycle=5.061 bench_drain_latency_cycles=8 synth_cells=76598 die_area_um2=68291 core_area_um2=67101 cell_area_um2=16806 wire_length_um=1.6191e+06 power_mw=159.74 period_ns=0.714 setup_slack_ns=0.011852 hold_slack_ns=0.006144 timed_endpoints=1.0432e+05 exceptions=11 excepted_endpoints=318 max_delays_ns=0.7
  SIGNOFF PASS rcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, and the 16 figures went to ``runs/signoff.csv``
(commit 66ea60a). The figures of the checks that had passed in record r32
are the same here. From the report:

.. list-table::
   :header-rows: 1

   * - figure
     - record r29 (release 1.5)
     - this run (release 1.6)
   * - setup WNS func SS, TT, FF (ps)
     - +12.0, +113.7, +164.8
     - +11.9, +111.5, +149.4
   * - setup WNS shift SS, TT, FF (ps)
     - +240.4, +384.2, +461.0
     - +252.1, +390.7, +466.7
   * - hold WNS func and shift SS, TT, FF (ps)
     - +15.8, +10.8, +6.0
     - +8.0, +11.7, +6.1
   * - port register skew at SS (ps, bar 35.7)
     - 35.3
     - 32.5
   * - total power, SRAMs, logic with the spares (mW)
     - 159.9, 94.9, 65.0
     - 159.7, 94.9, 64.9
   * - static drop VDD, VSS (%)
     - 2.51, 2.38
     - 2.52, 2.56
   * - placed cells, utilization
     - 100,341, 58.7%
     - 100,654, 58.8%
   * - wire length, vias
     - 1.618 m
     - 1.619 m, 1,444,994
   * - timed endpoints, exceptions, excepted endpoints
     - 104,319, 11, 318
     - 104,323, 11, 318
   * - bench intake, drain rate, drain latency
     - 5.106, 5.061, 8
     - 5.106, 5.061, 8

The port register skew, 32.5 ps, equals the flow check's figure of record
r31. The notes are those of record r29: the rtl check proves all compare
points but 5 of 76,155 (``u_regs.dropped_q``), which rest on 20,000 random
cycles; the DRC deck ran on 141 of the die's 703 windows; LVS traces the
GDS's metal to the cells' pins with the SRAMs as black boxes; the crossings
search skips the shift mode; the mutants check leaves survivor 110, the
mutant that ``make mutant-proof`` proves changes no output; and the
constrained check notes that ``presetn`` and ``rst_n`` are timed by
``set_max_delay`` alone.

The project's release targets, which are not checks of the sign-off
command, read off these figures: setup at SS func +11.9 ps against
+9.6 ps, FF hold +6.1 ps against +4.7 ps, logic power 64.9 mW against
66 mW.

Not run here
------------

The release run with the release bars is record r34. No flat chip-level
hold run was made, and every figure through an SRAM, power and drop rest on
the typical-only SRAM view and are estimates.
