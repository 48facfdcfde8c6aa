Release run of release 1.5
==========================

The release run is the one command that the README gives, ``make signoff
SIGNOFF_FLAGS=--release``, in a fresh clone of commit fb1c784 beside the
project's folder, so that the sign-off command compares the lock, with
``build/`` a link to an empty folder. The target ran as one command from the
empty build and ended with exit status 0 after 4 hours 2 minutes:

- the layout from synthesis to GDS in 23 minutes (16:18 to 16:41 by the
  stage stamps); the final DEF has the MD5 36fc31cf01d3efcc7509a4631b3b01bb
  of records r28 and r29;
- the hand-off views in 13 minutes, then every project check of ``make
  signoff`` in 42 minutes;
- the sign-off call ``signoff run signoff/rcu.toml -j 6 --release --out
  build/signoff/rcu`` in 2 hours 44 minutes, of which the exceptions audit
  of each mode took 2 hours 26 minutes (record r29: 2 hours 28 minutes).

The machine ran nothing else during the run.

::

  signoff run signoff/rcu.toml -j 6 --release --out build/signoff/rcu
  signoff 1.6d: rcu (block, asap7)
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 51 s
  PASS  structure    7 of 7 items passed, 67 s
  PASS  placement    4 of 4 items passed, 81 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  grid         7 of 7 items passed, 128 s
  PASS  crossings    8 of 8 items passed, 292 s
  PASS  equiv        6 of 6 items passed, 293 s
  PASS  lvs          7 of 7 items passed, 954 s
  PASS  coverage     3 of 3 items passed, 954 s
  PASS  macros       7 of 7 items passed, 970 s
  PASS  parasitics   3 of 3 items passed, 1029 s
  PASS  electrical   13 of 13 items passed, 1030 s
  PASS  slack        42 of 42 items passed, 1034 s
  PASS  corners      11 of 11 items passed, 1034 s
  PASS  rtl          7 of 7 items passed, 1707 s
  PASS  bench        16 of 16 items passed, 1838 s
  PASS  routing      6 of 6 items passed, 3469 s
  PASS  power        4 of 4 items passed, 3851 s
  PASS  gatesim      24 of 24 items passed, 3917 s
  PASS  ir           2 of 2 items passed, 4318 s
  PASS  drc          3 of 3 items passed, 5413 s
  PASS  mutants      2 of 2 items passed, 5531 s
  PASS  exceptions   3 of 3 items passed, 9803 s
  PASS  constrained  19 of 19 items passed, 9804 s
  PASS  clocks       16 of 16 items passed, 9804 s
  PASS  sdc          21 of 21 items passed, 9807 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_intake_beats_per_cycle=5.106 bench_drain_beats_per_cycle=5.061 bench_drain_latency_cycles=8 synth_cells=76684 die_area_um2=68291 core_area_um2=67101 cell_area_um2=16753 wire_length_um=1.6182e+06 power_mw=159.89 period_ns=0.714 setup_slack_ns=0.012025 hold_slack_ns=0.006001 timed_endpoints=1.0432e+05 exceptions=11 excepted_endpoints=318 max_delays_ns=0.7
  SIGNOFF PASS rcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed with the release bars, the lock compared, and the
record check found all 18 items within 2% of ``runs/signoff.csv`` (the
figures of record r29). Release 1.5 is signed off.

Every figure of the report equals record r29's, but the sign-off's RTL
simulation time (4.27 s against 3.70 s): setup SS func +12.0 ps, shift
+240.4 ps; hold FF +6.0 ps in both modes; total power 159.9 mW; port
register skew at SS 35.3 ps against 35.7 ps; placed cells 100,341; wire
1.618 m. The notes are those of record r29: 5 of 76,149 compare points
of the rtl check rest on 20,000 random cycles (``u_regs.dropped_q``), the
DRC deck ran on 141 of the die's 703 windows, LVS traces metal to the
cells' pins with the SRAMs as black boxes, the crossings search skips the
shift mode, and survivor 110 is the one that ``make mutant-proof`` proves.

Project checks
--------------

All passed before the sign-off call, each bad case failing as it must:
the views' read-back and its bad cases, the floorplan check of the placed
and final DEF, the grid and SLVT shares, the flow check (FLOW CHECK PASS)
and its bad case (99 router markers, FLOW CHECK FAIL), the scan shift
(17 chains, 1,778 shift cycles), the bench runs, the four-state runs on the
RTL and the routed netlist with their bad cases, the proof of survivor 110
(induction PASS) and of the ``ERR_FIRST`` clear rule.

CI
--

``.ci/run`` passed in a fresh clone of commit ef1beca (this record's first
commit) with an empty ``HOME`` and an empty build folder: 14 of 14 steps in
35.7 minutes, after the release run, and its closing stage wrote the same
final DEF (MD5 36fc31cf01d3efcc7509a4631b3b01bb).

Not checked here
----------------

The commits after fb1c784 change documents and runs/ only. No flat
chip-level hold run was made, and figures through an SRAM, power and drop
rest on the typical-only SRAM view and are estimates. The project's own
release targets (setup +9.6 ps, FF hold +4.7 ps, logic power 66 mW) are
not sign-off checks; they are read off the figures above.
