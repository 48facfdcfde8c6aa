Whole sign-off run on the release 1.2 layout
============================================

The flow of commit 1561473 built the release 1.2 layout (trial G of record
r16, with the ECO stage's port buffers keeping the port on its own net),
final DEF MD5 d829e29bebeabec9855ee719de147247. The sign-off command ran
whole on it with six jobs and ``--record`` in 1 hour 45 minutes
(``signoff run signoff/rcu.toml -j 6 --record``, the command of ``make
signoff``). The project's checks of ``make signoff`` ran beside it on the
same layout, as their own make call, and passed: the hand-off views and their
read-back (39 items, and the views check failed on its bad case, as it
must), the floorplan, grid share and SLVT share checks, the scan shift
through 17 chains (1,767 shift cycles), the thirteen bench runs, the four
four-state runs, the failing cases of the four-state and wait-bound checks,
and the mutant proof of survivor 109 (with its bad case failing).

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 61 s
  PASS  placement    4 of 4 items passed, 64 s
  PASS  design       14 of 14 items passed, 67 s
  PASS  structure    7 of 7 items passed, 69 s
  PASS  grid         7 of 7 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 249 s
  PASS  crossings    7 of 7 items passed, 267 s
  PASS  lvs          7 of 7 items passed, 556 s
  PASS  parasitics   3 of 3 items passed, 976 s
  PASS  electrical   13 of 13 items passed, 977 s
  PASS  slack        42 of 42 items passed, 983 s
  PASS  corners      11 of 11 items passed, 983 s
  PASS  bench        16 of 16 items passed, 1013 s
  PASS  rtl          7 of 7 items passed, 1058 s
  PASS  macros       7 of 7 items passed, 1153 s
  PASS  coverage     3 of 3 items passed, 1213 s
  PASS  power        4 of 4 items passed, 1692 s
  PASS  ir           2 of 2 items passed, 2039 s
  PASS  gatesim      24 of 24 items passed, 2080 s
  PASS  routing      6 of 6 items passed, 2131 s
  PASS  drc          3 of 3 items passed, 2971 s
  PASS  mutants      2 of 2 items passed, 3104 s
  PASS  exceptions   3 of 3 items passed, 6263 s
  PASS  constrained  19 of 19 items passed, 6264 s
  PASS  clocks       16 of 16 items passed, 6264 s
  PASS  sdc          21 of 21 items passed, 6266 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The record check is not applicable in a run that
writes ``runs/signoff.csv``.

A first start of this run on the layout of commit 9ac74a7 stopped before the
sign-off command began, because the views check failed: three ports whose
buffer the repairs had taken out and the ECO stage put back (``apb_psel``,
``in_valid[5]``, ``scan_out[1]``) sat on nets of other names, so the
hand-off netlist wrote assigns that the SPEF did not match. Commit 1561473
keeps each such port on its own net, and the views check passed.

Slack
-----

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +14.3
     - +15.1
   * - func
     - TT
     - +90.8
     - +9.7
   * - func
     - FF
     - +126.0
     - +6.1
   * - shift
     - SS
     - +438.8
     - +15.1
   * - shift
     - TT
     - +519.7
     - +9.7
   * - shift
     - FF
     - +562.1
     - +6.1

TNS is 0 for every mode and corner. The flow's closing stage ended on
+12.5 ps of setup and +6.1 ps of hold on the kit's extraction, so sign-off
read setup 1.8 ps better and hold the same, within the timers' difference
of record r15.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r13)
     - release 1.2
   * - placed cells, of them hold buffers
     - 97,895, 2,240
     - 98,535, 2,634
   * - cell area, utilization
     - 17,137 um2, 59.3%
     - 16,582 um2, 58.4%
   * - clock gates, gated flops
     - 177, 18,760
     - 217, 20,632
   * - clock insertion at SS (mean arrival)
     - 301 ps
     - 316 ps
   * - port register skew at SS (bar 35.7 ps)
     - 19.0 ps
     - 32.6 ps, ``g_port[3].u_ingress.i0_tag[14]``, ahead of the mean
   * - worst clock slew at TT
     - 28.1 ps
     - 24.2 ps
   * - power in the workload run, TT
     - 167.7 mW (logic 72.9 mW)
     - 159.2 mW (logic 64.3 mW)
   * - static drop VDD, VSS
     - 2.58%, 2.73%
     - 2.60% (18.2 mV), 2.38% (16.6 mV)
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (545 lines), 100% (172 branches)
   * - mutants, all and control
     - 100% (30 of 30), 95% (19 of 20)
     - 100% (30 of 30), 90% (18 of 20)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - wire length, vias
     - 1.618 m, 1,486,956
     - 1.610 m, 1,439,368
   * - global route overflow (flow)
     - 32 edges
     - 41 edges

Logic power by group (``scripts/breakdown.py power`` on this run's
``power/instances.tsv``): clock tree 12.63 mW, flops 24.23 mW, repair
buffers 13.05 mW, port buffers 1.49 mW, hold buffers 0.51 mW, logic with
the clock gates and SRAM taps 12.43 mW, 64.33 mW in all.

The port register skew rose from 19.0 to 32.6 ps, because the leaves of the
input registers were moved up a tree level (record r16). The bar is
35.7 ps, so 3.1 ps remain. The mutants check names two survivors: 109 is
survivor 111 of release 1.1, renumbered by the changed RTL, and is proved to
change no output by ``make mutant-proof``; 111 is a new draw
(``slot_armed[s] & ~arm_q[s]`` stuck at 1 in the counting term of slot 28
of ``u_complete``), which only matters for beats to a slot that is not armed
and has neither a test nor a proof (``signoff/pending``).

Further DRC windows
-------------------

The drc check ran alone on the same layout with ``--seed`` 2, 3 and 4
(``signoff run signoff/rcu.toml --only drc --seed N -j 2``, each with its
own output folder, side by side with this run). Each passed with 0
violations in judged rules, in 41 to 43 minutes.
``scripts/drc_windows.py`` counts the windows:

.. list-table::
   :header-rows: 1

   * - run
     - windows drawn
     - not drawn by a run above it
   * - this run (no seed given)
     - 139
     - 139
   * - ``--seed 2``
     - 140
     - 93
   * - ``--seed 3``
     - 140
     - 61
   * - ``--seed 4``
     - 140
     - 41

334 of the 703 windows are checked by the four runs together. The script
counts a window without M3 once for each run, so the count may be a few
high. The other windows are not checked by the deck.

After this run
--------------

``.ci/run`` ran in a fresh clone of commit 5bfa789 with an empty ``HOME``
and no ``FLOW_HOME``: 8 steps passed and the flow check failed, at
-30.1 ps of SS setup on the flow's own extraction, which reads setup up to
24 ps worse than sign-off's and which the closing stage's power recovery
leaves no room for. Its closing stage rebuilt the release layout exactly
(DEF MD5 d829e29bebeabec9855ee719de147247). Commit ee19bd6 times the flow
check on the closing stage's SPEF, as sign-off reads it (+12.5 ps setup,
+6.1 ps FF hold), and ``.ci/run`` in a fresh clone of that commit passed
all 9 steps in 18.5 minutes, the equivalence of the closing netlist among
them. No flow input changed, so the layout and this record stand.

Not run or not covered
----------------------

* The DRC windows that no run above drew.
* LVS traces the GDS's metal and vias to the cells' pins (the kit has no
  LVS deck) and takes the SRAMs as black boxes.
* The rtl check proves 76,032 of 76,037 compare points. The five bits of
  ``u_regs.dropped_q`` rest on 20,000 random cycles.
* The crossings search skips the shift mode, which only shifts the scan
  chains.
* Power leaves out glitches, and SRAM power and drop rest on the SRAM's
  Liberty and the limits' 2.0 mW a macro.
* No four-state run of the routed netlist was made.
