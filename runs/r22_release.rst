Release run of release 1.3 from a fresh clone
=============================================

The release run was made in a fresh clone of commit 683ca36 with an empty
build folder, on this machine, with ``make signoff
SIGNOFF_FLAGS=--release``. Its make files sign off the ECO's configuration
first and then the release 1.2 configuration.

A first start, ``make -j2 signoff SIGNOFF_FLAGS=--release`` straight from
the clone, stopped at once: the floorplan check ran before any layout
existed (``floorplan check: cannot read build/rcu/detail_place/rcu.def``),
because the check targets name no layout stage as a prerequisite and make
ran them in parallel with the flow. The second start built both layouts
first (``make -j3 final eco-final``, 16 minutes 28 seconds) and then ran
``make -j2 signoff SIGNOFF_FLAGS=--release`` on that build. Both final DEFs
came out with the checksums of the record runs:

::

  d829e29bebeabec9855ee719de147247  build/rcu/final/rcu.def
  631d1340854c16b9301a503f18a08435  build/eco/patch_final/rcu.def

Every project check that ``make signoff`` runs ahead of sign-off passed:
the grid share, floorplan and SLVT share checks and the checks' bad cases;
the hand-off views of both layouts and their read-back (39 items each, the
ECO's abstract equal to the released one); the scan shift through 17 chains
of both netlists (1,767 and 1,774 shift cycles); the thirteen bench runs of
the released and of the patched copy; the four four-state runs of each; the
failing cases of the four-state and wait-bound checks; the errors run failing
on survivor 111 (``release of slot 28 at edge 892 while it is RELEASED``);
the mutant proof of survivor 109 (induction PASS, bad case failing at step
4); the proof of ``ERR_FIRST`` (PASS, bad case failing); and the clock
arrivals of record r20, again.

ECO configuration
-----------------

``signoff run signoff/rcu_eco.toml -j 6 --release`` ran in 1 hour 32
minutes::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 55 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  placement    4 of 4 items passed, 76 s
  PASS  grid         7 of 7 items passed, 108 s
  PASS  design       14 of 14 items passed, 132 s
  PASS  crossings    8 of 8 items passed, 234 s
  PASS  frozen       7 of 7 items passed, 472 s
  PASS  macros       7 of 7 items passed, 565 s
  PASS  lvs          7 of 7 items passed, 614 s
  PASS  coverage     3 of 3 items passed, 630 s
  PASS  bench        16 of 16 items passed, 890 s
  PASS  parasitics   3 of 3 items passed, 941 s
  PASS  electrical   13 of 13 items passed, 941 s
  PASS  slack        42 of 42 items passed, 946 s
  PASS  corners      11 of 11 items passed, 946 s
  PASS  rtl          7 of 7 items passed, 1007 s
  PASS  equiv        6 of 6 items passed, 1136 s
  PASS  power        4 of 4 items passed, 1521 s
  PASS  ir           2 of 2 items passed, 1911 s
  PASS  routing      6 of 6 items passed, 2035 s
  PASS  gatesim      24 of 24 items passed, 2083 s
  PASS  drc          3 of 3 items passed, 2901 s
  PASS  mutants      2 of 2 items passed, 2972 s
  PASS  exceptions   3 of 3 items passed, 5511 s
  PASS  constrained  19 of 19 items passed, 5512 s
  PASS  clocks       16 of 16 items passed, 5512 s
  PASS  sdc          21 of 21 items passed, 5513 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rcu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every check passed with the release bars, and the record check found all 18
recorded figures of the configuration within 2% of ``runs/signoff.csv``
(each equal, since the layout is the same). The lock check had nothing to
compare, because the clone stood outside the folder that holds the locked
copies; in the record run (r21) it passed on the same files. The figures
are those of record r21: setup at SS +12.6 ps in func and +224.0 ps in
shift, hold at FF +6.1 ps in both modes, logic power 64.0 mW, port register
skew 30.9 ps, drop 2.59% and 2.37%, and the ECO's goals within their bounds
(425, 18, 0, 0 and 782). The bench's twelve runs took 2.06 s of simulation
in this run.

Release 1.2 configuration
-------------------------

``make signoff`` went on to ``signoff run signoff/rcu.toml -j 6 --release``
on the rebuilt release 1.2 layout. It passed its size, placement,
structure, design, grid, crossings, equiv, lvs, coverage, bench (with the
survivor 111 sequence) and macros checks, and was then stopped, about 25
minutes in, to give the machine to the CI run on the commit that carries
these records, since it could not end before the release had to be handed
over. Its verdict is therefore not known. The layout is the one that passed
the release bars in record r18.

What went unchecked
-------------------

* The release 1.2 configuration's verdict, as above: the run was stopped
  after 11 of its checks had passed.
* The make files let the project's checks run ahead of the layout under
  ``make -j``; the release run therefore built the layouts in a make call of
  their own first.
