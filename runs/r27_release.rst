Release run of release 1.4
==========================

The release run is the one command that the README gives, ``make signoff
SIGNOFF_FLAGS=--release``, in a fresh clone of commit c60ef30 at
``/work/rel25``, beside the project's folder so that the sign-off command
compares the lock, with ``build/`` a link to an empty folder. The target ran
as one command from the empty build: it built every stage from synthesis
to GDS (the final DEF has the MD5 552513bb8a3822704c58f6428591b3c6 of
records r25 and r26), ran every project check of ``make signoff``, and
then the whole sign-off with the release bars. It took 2 hours 6 minutes,
of which the sign-off call took 1 hour 30 minutes.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 42 s
  PASS  placement    4 of 4 items passed, 47 s
  PASS  design       14 of 14 items passed, 52 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  grid         7 of 7 items passed, 83 s
  PASS  equiv        6 of 6 items passed, 176 s
  PASS  lvs          7 of 7 items passed, 562 s
  PASS  crossings    8 of 8 items passed, 582 s
  PASS  coverage     3 of 3 items passed, 761 s
  PASS  rtl          7 of 7 items passed, 1020 s
  PASS  bench        16 of 16 items passed, 1031 s
  PASS  parasitics   3 of 3 items passed, 1038 s
  PASS  electrical   13 of 13 items passed, 1038 s
  PASS  slack        42 of 42 items passed, 1040 s
  PASS  corners      11 of 11 items passed, 1040 s
  PASS  macros       7 of 7 items passed, 1388 s
  PASS  power        4 of 4 items passed, 1572 s
  PASS  routing      6 of 6 items passed, 1641 s
  PASS  ir           2 of 2 items passed, 1863 s
  PASS  gatesim      24 of 24 items passed, 1929 s
  PASS  drc          3 of 3 items passed, 2533 s
  PASS  mutants      2 of 2 items passed, 2630 s
  PASS  exceptions   3 of 3 items passed, 5408 s
  PASS  clocks       16 of 16 items passed, 5409 s
  PASS  constrained  19 of 19 items passed, 5409 s
  PASS  sdc          21 of 21 items passed, 5410 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed with the release bars, the lock compared, and the
record check found all 18 items within 2% of ``runs/signoff.csv`` (the
figures of record r26). Release 1.4 is signed off.

CI
--

``.ci/run`` passed in a second fresh clone of commit 10f4c06 with an empty
``HOME``: 13 of 13 steps in 19.6 minutes, beside the layout stages of this
run. At commit dd81433 it had passed 13 of 13 in 19.0 minutes beside the
sign-off run of record r26, and at commit 1d42e89, with the first spare
pattern, in 20.5 minutes.

Not checked here
----------------

The commits after c60ef30 change documents and runs/ only. No flat
chip-level hold run was made, and figures through an SRAM, power and drop
rest on the typical-only SRAM view and are estimates.
