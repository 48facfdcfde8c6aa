Release run of release 1.1 from a fresh clone
=============================================

The release run was made in a fresh clone of the repository at commit
16a743e, with ``build/`` a link to an empty cache folder, on a machine that
held no earlier build. Commit 16a743e changes no input of the flow against
commit 3dc90d6, whose layout record r13 signed off: the commits between
them touch documents and run records only. ``make signoff
SIGNOFF_FLAGS=--release`` ran there from the empty folder to the verdict in
2 hours 7 minutes: synthesis, every layout stage, the hand-off views and the
project's checks took 28 minutes, and the sign-off command 1 hour 39
minutes with six jobs. The flow rebuilt the layout of record r13 exactly:
the final DEF of the clone has the MD5 8969b049b6236c23ef3a0464a6e8c662,
the same as that of the record run. A second build from empty, in the
working copy on the same machine, gave the same checksum, and so did a third
clone of the same commit where ``.ci/run`` ran with an empty ``HOME`` and no
``FLOW_HOME`` in the environment (9 steps passed, 0 failed, in 17 minutes;
its ECO stage's DEF has the same MD5).

Every prerequisite passed: the flow to GDS, the hand-off views and their
read-back (39 items, and the views check failed on its bad case, as it
must), the floorplan, grid share and SLVT share checks, the scan shift
through 17 chains (1,767 shift cycles), the thirteen bench runs, the four
four-state runs, the failing cases of the four-state and wait-bound checks,
and the mutant proof (with its bad case failing). The sign-off command then
ran with the release bars::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 57 s
  PASS  placement    4 of 4 items passed, 65 s
  PASS  design       14 of 14 items passed, 65 s
  PASS  structure    7 of 7 items passed, 69 s
  PASS  grid         7 of 7 items passed, 102 s
  PASS  equiv        6 of 6 items passed, 167 s
  PASS  coverage     3 of 3 items passed, 263 s
  PASS  crossings    7 of 7 items passed, 318 s
  PASS  lvs          7 of 7 items passed, 581 s
  PASS  macros       7 of 7 items passed, 637 s
  PASS  bench        16 of 16 items passed, 708 s
  PASS  parasitics   3 of 3 items passed, 1099 s
  PASS  electrical   13 of 13 items passed, 1099 s
  PASS  slack        42 of 42 items passed, 1103 s
  PASS  corners      11 of 11 items passed, 1103 s
  PASS  rtl          7 of 7 items passed, 1339 s
  PASS  power        4 of 4 items passed, 1528 s
  PASS  gatesim      24 of 24 items passed, 1880 s
  PASS  ir           2 of 2 items passed, 2011 s
  PASS  routing      6 of 6 items passed, 2040 s
  PASS  drc          3 of 3 items passed, 2978 s
  PASS  mutants      2 of 2 items passed, 3106 s
  PASS  exceptions   3 of 3 items passed, 5951 s
  PASS  clocks       16 of 16 items passed, 5951 s
  PASS  constrained  19 of 19 items passed, 5952 s
  PASS  sdc          21 of 21 items passed, 5953 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 16 figures with ``runs/signoff.csv``,
written by record r13, and found every one within 2%; each is equal to the
recorded value to the digits the file keeps but the cell area, 17,137 against
17,138 um2 after rounding. Slack per mode and corner equals that of record
r13 to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS, TT, FF (ps)
     - hold WNS SS, TT, FF (ps)
   * - func
     - +9.6, +105.8, +142.8
     - +25.1, +17.0, +2.3
   * - shift
     - +401.9, +494.3, +545.4
     - +25.1, +17.0, +2.3

TNS is 0 for setup and hold in every mode and corner, since no worst slack
is below 0. The other figures of the release bars, from the same report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - port register skew of ``clk`` at SS, TT, FF (bar 35.7 ps)
     - 19.0, 17.0, 16.2 ps
   * - worst clock slew at TT (bar 60 ps)
     - 28.1 ps
   * - static drop VDD, VSS (bar 3%)
     - 2.58% (18.1 mV), 2.73% (19.1 mV) (estimate)
   * - power in the workload run at TT
     - 167.7 mW, of it 94.9 mW in the SRAMs (estimate): logic 72.9 mW
   * - power by kind: internal, switching, leakage
     - 100.3, 32.9, 2.5 mW
   * - wire length
     - 1.618 m
   * - die area (bar 68,300 um2)
     - 68,291 um2
   * - intake, drain rate, drain latency
     - 5.106, 5.061 beats per cycle, 8 cycles

Further DRC windows
-------------------

Sign-off's DRC deck runs on 141 of the die's 703 windows, and ``--seed``
draws others. The drc check ran alone on the same layout, in the working
copy's rebuild with the same final DEF, with ``--seed`` 2, 3 and 4
(``signoff run signoff/rcu.toml --only drc --seed N -j 2``, each with its
own output folder). Each passed with 0 violations in judged rules:

.. list-table::
   :header-rows: 1

   * - run
     - windows drawn
     - not drawn by a run above it
     - time
   * - release run (no seed given)
     - 141
     - 141
     - in the release run
   * - ``--seed 3``
     - 139
     - 93
     - 45 minutes
   * - ``--seed 4``
     - 141
     - 56
     - 44 minutes
   * - ``--seed 2``
     - 141
     - 46
     - 44 minutes

``scripts/drc_windows.py`` tells the windows apart by the bounding box of
their M3 shapes, rounded to 1 um, and counts 336 of the 703 windows
checked by the four runs together. A window without M3 counts once for each
run, so the count may be a few high. The other windows are not checked by
the deck.

Not run or not covered
----------------------

* The DRC windows that no run above drew are not checked.
* LVS traces the GDS's metal and vias to the cells' pins (the kit has no
  LVS deck) and takes the SRAMs as black boxes.
* The rtl check proves 76,032 of 76,037 compare points. The five bits of
  ``u_regs.dropped_q`` rest on 20,000 random cycles.
* The crossings search skips the shift mode, which only shifts the scan
  chains.
* Every path through an SRAM, and power and drop, rest on the SRAM's
  typical-only Liberty and the limits' 2.0 mW a macro, and are estimates.
  Power leaves out glitches.
* The two release aims of 95,000 placed cells and 66 mW of logic power stay
  missed (97,895 cells, 72.9 mW) and listed in the pending list.
