Release run of release 1.6
==========================

The release run is the one command that the README gives, ``make signoff
SIGNOFF_FLAGS=--release``, in a fresh clone beside the project's folder,
with ``build/`` a link to an empty folder. Here it was made in two steps,
in one clone:

- At commit e78d9f3, from the empty build, the layout to GDS and every
  prerequisite of ``make signoff`` were built by the target's own two make
  calls (``make route final``, then its list of project checks), from 06:16
  to 07:24, beside the sign-off run of record r33. The layout took 18
  minutes (06:16 to 06:34 by the stage stamps) and its final DEF has the
  MD5 734c4ec9f049fd1345b3b8707a252846 of records r31 to r33.
- Once record r33 had written its figures, the clone was fast-forwarded to
  commit 66ea60a, which changes ``runs/signoff.csv`` alone, and ``make
  signoff SIGNOFF_FLAGS=--release`` ran as one command from 08:00. Every
  layout stage was up to date. The project's checks ran again and passed
  (08:00 to 08:45), and the sign-off call ``signoff run signoff/rcu.toml -j
  6 --release --out build/signoff/rcu`` ran from
  08:45 to 12:22. The target ended with exit status 0.

Nothing else ran on the machine during the sign-off call. Its exceptions
audit of each mode started at 09:14 and ran at about 16 ports a minute in
its last port phase, against about 27 in record r33's audit.

::

  signoff run signoff/rcu.toml -j 6 --release --out build/signoff/rcu
  signoff 1.6d: rcu (block, asap7); logs in /var/cache/rcu-rel17/signoff/rcu
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 116 s
  PASS  placement    4 of 4 items passed, 124 s
  PASS  design       14 of 14 items passed, 132 s
  PASS  structure    7 of 7 items passed, 132 s
  PASS  grid         7 of 7 items passed, 202 s
  PASS  crossings    8 of 8 items passed, 383 s
  PASS  equiv        6 of 6 items passed, 489 s
  PASS  lvs          7 of 7 items passed, 1352 s
  PASS  bench        16 of 16 items passed, 1624 s
  PASS  macros       7 of 7 items passed, 1708 s
  PASS  parasitics   3 of 3 items passed, 1731 s
  PASS  electrical   13 of 13 items passed, 1732 s
  PASS  slack        42 of 42 items passed, 1740 s
  PASS  corners      11 of 11 items passed, 1740 s
  PASS  coverage     3 of 3 items passed, 1895 s
  PASS  rtl          7 of 7 items passed, 3240 s
  PASS  routing      6 of 6 items passed, 4121 s
  PASS  power        4 of 4 items passed, 4139 s
  PASS  gatesim      24 of 24 items passed, 4366 s
  PASS  ir           2 of 2 items passed, 4780 s
  PASS  drc          3 of 3 items passed, 6141 s
  PASS  mutants      2 of 2 items passed, 6239 s
  PASS  exceptions   3 of 3 items passed, 12984 s
  PASS  constrained  19 of 19 items passed, 12985 s
  PASS  clocks       16 of 16 items passed, 12986 s
  PASS  sdc          21 of 21 items passed, 12990 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_intake_beats_per_cycle=5.106 bench_drain_beats_per_cycle=5.061 bench_drain_latency_cycles=8 synth_cells=76598 die_area_um2=68291 core_area_um2=67101 cell_area_um2=16806 wire_length_um=1.6191e+06 power_mw=159.74 period_ns=0.714 setup_slack_ns=0.011852 hold_slack_ns=0.006144 timed_endpoints=1.0432e+05 exceptions=11 excepted_endpoints=318 max_delays_ns=0.7
  SIGNOFF PASS rcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed with the release bars, the lock compared, and the
record check compared the recorded figures with ``runs/signoff.csv``
(record r33). Release 1.6 is signed off.

Project checks
--------------

All passed in the target's run at 66ea60a, each bad case failing as it
must: the views' read-back and its bad cases, the floorplan check of the
placed and final DEF (1,290 spare cells in 86 clusters, farthest row
position 27.1 um from a spare flop), the grid and SLVT shares, the flow
check (FLOW CHECK PASS: setup +11.6 ps at SS, FF hold +6.2 ps, no router
marker) and its bad case (57 router markers, FLOW CHECK FAIL), the scan
shift (17 chains, 1,778 shift cycles), the bench runs, the four-state runs
on the RTL and the routed netlist with their bad cases, the proof of
survivor 110 and of the ``ERR_FIRST`` clear rule.

CI
--

``.ci/run`` passed in a fresh clone of commit e78d9f3 with an empty
``HOME`` and an empty build folder: 14 of 14 steps in 50 minutes, from
07:40 to 08:30, beside record r33's sign-off run (record r33).

Not checked here
----------------

The commits after 66ea60a change documents and runs/ only. No flat
chip-level hold run was made, and figures through an SRAM, power and drop
rest on the typical-only SRAM view and are estimates. The project's own
release targets (setup +9.6 ps, FF hold +4.7 ps, logic power 66 mW) are
not sign-off checks; they are read off record r33's figures, which this
run's record check compared.
