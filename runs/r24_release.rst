Release run of both configurations of release 1.3
=================================================

The release run of record r22 stopped its sign-off of the release 1.2
configuration after 11 checks. This run judged that configuration, and then
the ECO configuration again, with the release bars in a fresh clone of
commit 7d345b5, made beside the project's folder so that the lock check
compares the locked files, with ``build/`` a link to an empty cache folder.
It made the calls of ``make signoff`` by hand: the layouts, the project's
checks, and the two sign-off runs, the release 1.2 configuration first:

::

  make -j3 route final eco-final                             14 minutes 31 seconds
  make -j3 handoff checks scan-check bench ... eco-picture   15 minutes 22 seconds
  signoff run signoff/rcu.toml -j 6 --release --out build/signoff/rcu
  signoff run signoff/rcu_eco.toml -j 6 --release --out build/signoff/rcu_eco

The second call's targets are the ``SIGNOFF_PREREQUISITES`` of the make
file, read from it. Both final DEFs came out with the checksums of the
record runs:

::

  d829e29bebeabec9855ee719de147247  build/rcu/final/rcu.def
  631d1340854c16b9301a503f18a08435  build/eco/patch_final/rcu.def

Every project check of ``make signoff`` passed, for both layouts: the grid
share, floorplan and SLVT share checks and the checks' bad cases; the
hand-off views of both layouts, from the kit's extraction, and their
read-back (39 items each, the same slacks as in record r23, the ECO's
abstract equal to the released one); the scan shift through 17 chains of
both netlists (1,767 and 1,774 shift cycles); the thirteen bench runs of the
released and of the patched copy; the four four-state runs of each on the
RTL and on the routed netlist; the failing cases of the four-state, the
four-state netlist and the wait-bound checks; the errors run failing on
survivor 111; the mutant proof of survivor 109 (induction PASS, bad case
failing at step 4); the proof of ``ERR_FIRST`` (PASS, bad case failing);
the clock arrivals before and after the ECO (largest move +7.1 ps at SS and
+5.0 ps at FF); and the pictures. The static drop report ran before any
sign-off power existed in this build, so it spread its fixed logic power by
area and read 1.17% and 1.56%, which its first line states; sign-off's own
drop check is below.

Release 1.2 configuration
-------------------------

``signoff run signoff/rcu.toml -j 6 --release`` ran in 1 hour 25 minutes::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 45 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  placement    4 of 4 items passed, 62 s
  PASS  design       14 of 14 items passed, 65 s
  PASS  grid         7 of 7 items passed, 93 s
  PASS  crossings    7 of 7 items passed, 151 s
  PASS  macros       7 of 7 items passed, 338 s
  PASS  lvs          7 of 7 items passed, 429 s
  PASS  equiv        6 of 6 items passed, 556 s
  PASS  bench        16 of 16 items passed, 742 s
  PASS  rtl          7 of 7 items passed, 787 s
  PASS  electrical   13 of 13 items passed, 863 s
  PASS  parasitics   3 of 3 items passed, 866 s
  PASS  slack        42 of 42 items passed, 869 s
  PASS  corners      11 of 11 items passed, 869 s
  PASS  coverage     3 of 3 items passed, 1050 s
  PASS  power        4 of 4 items passed, 1287 s
  PASS  routing      6 of 6 items passed, 1564 s
  PASS  ir           2 of 2 items passed, 1674 s
  PASS  gatesim      24 of 24 items passed, 1745 s
  PASS  drc          3 of 3 items passed, 2402 s
  PASS  mutants      2 of 2 items passed, 2546 s
  PASS  exceptions   3 of 3 items passed, 5070 s
  PASS  constrained  19 of 19 items passed, 5070 s
  PASS  clocks       16 of 16 items passed, 5070 s
  PASS  sdc          21 of 21 items passed, 5071 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed with the release bars, and the record check found all
18 recorded figures within 2% of ``runs/signoff.csv`` (each equal to record
r23's). The lock check compared the locked files and passed. The figures
are those of records r17 and r23: setup at SS +14.3 ps in func and
+438.8 ps in shift, hold at FF +6.1 ps in both modes, power 159.2 mW in the
workload run, port register skew 32.6 ps against the bar of 35.7 ps, drop
2.60% and 2.38%, 98,535 placed cells, 30 of 30 mutants and 19 of 20 control
mutants caught, 100% of lines and branches. The bench's twelve runs took
1.44 s of simulation.



ECO configuration
-----------------

After that run, ``signoff run signoff/rcu_eco.toml -j 6 --release --out
build/signoff/rcu_eco`` ran in the same clone on the ECO layout, in 1 hour
19 minutes::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 45 s
  PASS  structure    7 of 7 items passed, 51 s
  PASS  placement    4 of 4 items passed, 53 s
  PASS  grid         7 of 7 items passed, 88 s
  PASS  design       14 of 14 items passed, 162 s
  PASS  crossings    8 of 8 items passed, 167 s
  PASS  frozen       7 of 7 items passed, 325 s
  PASS  macros       7 of 7 items passed, 380 s
  PASS  equiv        6 of 6 items passed, 406 s
  PASS  coverage     3 of 3 items passed, 407 s
  PASS  bench        16 of 16 items passed, 408 s
  PASS  lvs          7 of 7 items passed, 474 s
  PASS  rtl          7 of 7 items passed, 592 s
  PASS  parasitics   3 of 3 items passed, 681 s
  PASS  electrical   13 of 13 items passed, 681 s
  PASS  slack        42 of 42 items passed, 683 s
  PASS  corners      11 of 11 items passed, 683 s
  PASS  power        4 of 4 items passed, 1246 s
  PASS  ir           2 of 2 items passed, 1516 s
  PASS  routing      6 of 6 items passed, 1566 s
  PASS  gatesim      24 of 24 items passed, 1644 s
  PASS  drc          3 of 3 items passed, 2284 s
  PASS  mutants      2 of 2 items passed, 2370 s
  PASS  clocks       16 of 16 items passed, 4724 s
  PASS  constrained  19 of 19 items passed, 4724 s
  PASS  exceptions   3 of 3 items passed, 4724 s
  PASS  sdc          21 of 21 items passed, 4726 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rcu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed with the release bars, the lock check among them (in the
clone of record r22 it had nothing to compare), and the record check found
all 18 recorded figures within 2% (each equal to record r21's): setup at SS
+12.6 ps in func and +224.0 ps in shift, hold at FF +6.1 ps in both modes,
power 158.8 mW, port register skew 30.9 ps, drop 2.59% and 2.37%, and the
ECO's goals within their bounds (425, 18, 0, 0 and 782). The bench's twelve
runs took 1.63 s of simulation. Both configurations of release 1.3 have thus
passed with the release bars in one fresh clone of one commit.

CI
--

``.ci/run`` ran in a second fresh clone of the same commit with an empty
``HOME``, beside this run's sign-off: 16 steps passed, 0 failed, in 27
minutes 20 seconds. Its steps now include the four-state runs of the
closing netlist and their bad case.

What went unchecked
-------------------

* ``make signoff`` itself was not run from an empty build after its change
  to build the layouts first; this run made its calls by hand.
* What sign-off's notes say it left out, as in record r23.
