Whole sign-off run of release 1.6
=================================

This run judged the release 1.6 layout (run 3 of record r31) whole, from a
fresh clone of commit 35b0a43 beside the project's folder, with ``build/``
a link to an empty folder.

The first attempt was the one command ``make signoff
SIGNOFF_FLAGS="--release --record"``, meant to apply the release bars and
write the record in one run. The target rebuilt the layout from synthesis
to the same final DEF as run 3 of record r31 (MD5
734c4ec9f049fd1345b3b8707a252846), made the hand-off views and passed every
project check in 1 hour 2 minutes. The sign-off call then stopped at once:

::

  signoff run signoff/rcu.toml -j 6 --release --record --out build/signoff/rcu
  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off call alone, ``signoff run signoff/rcu.toml -j 6 --record
--out build/signoff/rcu``, was then made in the same clone on the files
that the target had built, from 00:40. The machine ran nothing else during
it. It was stopped at the end of the working session, after 3 hours 21
minutes, while the exceptions audit of each mode was still running.

::

  signoff 1.6d: rcu (block, asap7)
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 88 s
  PASS  placement    4 of 4 items passed, 101 s
  PASS  structure    7 of 7 items passed, 105 s
  PASS  design       14 of 14 items passed, 106 s
  PASS  grid         7 of 7 items passed, 172 s
  PASS  equiv        6 of 6 items passed, 292 s
  PASS  crossings    8 of 8 items passed, 724 s
  PASS  lvs          7 of 7 items passed, 995 s
  PASS  macros       7 of 7 items passed, 1176 s
  PASS  rtl          7 of 7 items passed, 1960 s
  PASS  coverage     3 of 3 items passed, 2002 s
  PASS  electrical   13 of 13 items passed, 2214 s
  PASS  bench        16 of 16 items passed, 2219 s
  PASS  parasitics   3 of 3 items passed, 2225 s
  PASS  corners      11 of 11 items passed, 2233 s
  PASS  slack        42 of 42 items passed, 2234 s
  PASS  routing      6 of 6 items passed, 3570 s
  PASS  power        4 of 4 items passed, 3934 s
  PASS  gatesim      24 of 24 items passed, 3949 s
  PASS  ir           2 of 2 items passed, 4555 s
  PASS  drc          3 of 3 items passed, 5403 s
  PASS  mutants      2 of 2 items passed, 5533 s

No check failed. The exceptions, constrained, clocks and sdc checks wait
for the audit and had not reported, nor had goals and record, so the run
gave no verdict and wrote no figures to ``runs/signoff.csv``. The audit's
fact file of the func mode at SS held 64,508 lines when the run was
stopped, against 119,994 in record r29's complete audit, which took
2 hours 28 minutes. This audit had run for 2 hours 44 minutes.

The passed checks read, from their own reports:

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
   * - logic power, instance table less the SRAMs (mW)
     - 65.0
     - 64.9 (0.3 in the spares)
   * - static drop VDD, VSS (%)
     - 2.51, 2.38
     - 2.52, 2.56
   * - bench intake, drain rate, drain latency
     - 5.106, 5.061, 8
     - 5.106, 5.061, 8 (the project's workload run)

The notes of the passed checks are those of record r29: the DRC deck ran on
141 of the die's 703 windows, LVS traces metal to the cells' pins with the
SRAMs as black boxes, and survivor 110 of the mutants check is the one that
``make mutant-proof`` proves.

Project checks
--------------

All passed in the first attempt, before its sign-off call, each bad case
failing as it must: the views' read-back and its bad cases, the floorplan
check of the placed and final DEF (2,405 pins on the pin table's shapes,
1,290 spare cells in 86 clusters, farthest row position 27.1 um from a
spare flop), the grid shares (M5 17.8%, M6 19.7%, M7 28.0%), the SLVT share
(8.6%), the flow check (FLOW CHECK PASS, port registers at SS from -31.4 to
+32.5 ps around the mean) and its bad case (57 router markers, FLOW CHECK
FAIL), the scan shift (17 chains, 1,778 shift cycles), the 13 bench runs,
the four-state runs on the RTL and the routed netlist with their bad cases,
the proof of survivor 110 and of the ``ERR_FIRST`` clear rule.

CI
--

The CI steps, ``make ci`` in the project's build at commit 35b0a43, passed
14 of 14 in 20.8 minutes, beside the first attempt's layout. ``.ci/run`` in
a fresh clone with an empty ``HOME`` was not run.

Not run
-------

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone,
whose record check compares a rebuild with the figures written here, was
not made. No flat chip-level hold run was made, and figures through an
SRAM, power and drop rest on the typical-only SRAM view and are estimates.
The project's own release targets (setup +9.6 ps, FF hold +4.7 ps, logic
power 66 mW) are not sign-off checks; they are read off the figures above.
