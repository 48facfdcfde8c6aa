Release run from a fresh clone
==============================

The release run was made in a fresh clone of the repository with an empty
``build/``. The clone was taken at commit bd9f759, where ``.ci/run`` ran
first with an empty ``HOME`` (9 steps passed, 0 failed) and ``make signoff``'s
prerequisites were built. It was then brought to commit 751cd8a, which adds
only ``runs/signoff.csv`` and the empty pending list and changes no input of
the flow, and ``make signoff SIGNOFF_FLAGS=--release`` ran there. The flow
rebuilt the layout of record r08 exactly: the final DEF of the clone and that
of the record run have the same checksum.

Every prerequisite passed: the flow to GDS, the hand-off views and their
read-back (39 items), the project's checks and their bad cases, the scan
shift through 17 chains, the thirteen bench runs, the four-state runs, the
wait-bound failing case and the mutant proof. The sign-off command then ran
with the release bars and six jobs in 1 hour 27 minutes::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 58 s
  PASS  placement    4 of 4 items passed, 61 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  grid         7 of 7 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 193 s
  PASS  coverage     3 of 3 items passed, 261 s
  PASS  crossings    7 of 7 items passed, 345 s
  PASS  bench        16 of 16 items passed, 574 s
  PASS  lvs          7 of 7 items passed, 621 s
  PASS  parasitics   3 of 3 items passed, 848 s
  PASS  electrical   13 of 13 items passed, 848 s
  PASS  slack        42 of 42 items passed, 852 s
  PASS  corners      11 of 11 items passed, 852 s
  PASS  rtl          7 of 7 items passed, 863 s
  PASS  macros       7 of 7 items passed, 1059 s
  PASS  power        4 of 4 items passed, 1398 s
  PASS  ir           2 of 2 items passed, 1875 s
  PASS  routing      6 of 6 items passed, 1896 s
  PASS  gatesim      24 of 24 items passed, 1956 s
  PASS  drc          3 of 3 items passed, 2593 s
  PASS  mutants      2 of 2 items passed, 2711 s
  PASS  exceptions   3 of 3 items passed, 5194 s
  PASS  constrained  19 of 19 items passed, 5194 s
  PASS  clocks       16 of 16 items passed, 5194 s
  PASS  sdc          21 of 21 items passed, 5196 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 16 main figures with
``runs/signoff.csv`` and found every one within 2%, so this run reproduced
the figures of record r08. Slack per mode and corner equals that run's to
0.1 ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS, TT, FF (ps)
     - hold WNS SS, TT, FF (ps)
   * - func
     - +14.3, +114.7, +153.6
     - +23.5, +14.7, +4.7
   * - shift
     - +411.1, +500.6, +549.3
     - +23.5, +14.7, +4.7

TNS is 0 for setup and hold in every mode and corner.
