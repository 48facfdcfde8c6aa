Release run of release 1.2 from a fresh clone
=============================================

The release run was made in a fresh clone of the repository at commit
5bfa789, with ``build/`` a link to an empty cache folder. Commit 5bfa789
changes no input of the flow against commit 1561473, whose layout record r17
signed off: it renews ``runs/signoff.csv`` only. ``make signoff
SIGNOFF_FLAGS=--release`` ran there from the empty folder to the verdict in
2 hours 2 minutes, with the sign-off command at six jobs. The flow rebuilt
the layout of record r17 exactly: the final DEF of the clone has the MD5
d829e29bebeabec9855ee719de147247, the same as that of the record run, and
so did the closing stage of two CI clones (record r17).

Every prerequisite passed: the flow to GDS, the hand-off views and their
read-back (39 items, and the views check failed on its bad case, as it
must), the floorplan, grid share and SLVT share checks, the scan shift
through 17 chains, the thirteen bench runs, the four four-state runs, the
failing cases of the four-state and wait-bound checks, and the mutant proof
of survivor 109 (with its bad case failing). The sign-off command then ran
with the release bars::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 47 s
  PASS  size         2 of 2 items passed, 49 s
  PASS  design       14 of 14 items passed, 57 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  grid         7 of 7 items passed, 83 s
  PASS  crossings    7 of 7 items passed, 244 s
  PASS  equiv        6 of 6 items passed, 252 s
  PASS  lvs          7 of 7 items passed, 424 s
  PASS  macros       7 of 7 items passed, 832 s
  PASS  electrical   13 of 13 items passed, 893 s
  PASS  parasitics   3 of 3 items passed, 893 s
  PASS  slack        42 of 42 items passed, 897 s
  PASS  corners      11 of 11 items passed, 897 s
  PASS  rtl          7 of 7 items passed, 936 s
  PASS  bench        16 of 16 items passed, 982 s
  PASS  coverage     3 of 3 items passed, 1204 s
  PASS  power        4 of 4 items passed, 1347 s
  PASS  routing      6 of 6 items passed, 1698 s
  PASS  gatesim      24 of 24 items passed, 1778 s
  PASS  ir           2 of 2 items passed, 1779 s
  PASS  drc          3 of 3 items passed, 2492 s
  PASS  mutants      2 of 2 items passed, 2611 s
  PASS  exceptions   3 of 3 items passed, 5360 s
  PASS  clocks       16 of 16 items passed, 5360 s
  PASS  constrained  19 of 19 items passed, 5360 s
  PASS  sdc          21 of 21 items passed, 5362 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found all 16 figures of ``runs/signoff.csv`` within 2%
(18 of 18 items), and every other check passed, so the release layout of
release 1.2 is signed off with the release bars. Its figures are those of
record r17: setup at SS +14.3 ps in func, FF hold +6.1 ps in func and shift,
159.2 mW in the workload (64.3 mW of logic), port register skew 32.6 ps at
SS against 35.7, drop VDD 2.60% and VSS 2.38%, 98,535 placed cells.

Not run or not covered
----------------------

* What record r17 lists, the DRC windows among them. This run drew the
  windows of record r17's run, and ``scripts/drc_windows.py`` counts one
  more with it, 335 of 703 in all. That window has no M3 and may be counted
  twice, so the README keeps 334.
* The items of ``signoff/pending`` are the project's own and are not judged
  by sign-off: the placed cells over the bound of 97,895 and mutant survivor
  111.
