Mutant survivor 111: a beat written after its slot's release
============================================================

The mutants check on the release 1.2 RTL left survivor 111 in
``rtl/rcu_complete.v``: in the counting term of slot 28 of ``u_complete``
(``slot_armed[s] & ~arm_q[s] & (increment != 4'd0)``), the sub-expression
``slot_armed[s] & ~arm_q[s]`` stuck at 1. The mutant lets a grant change the
written count, the remaining count and, through ``done``, the release of a
slot that is not ARMED or is in its arm cycle. The RTL was not changed.

Cause
-----

We worked the candidates through the RTL cycle by cycle. While every sender
keeps its obligations, no grant reaches a slot outside ARMED or in its arm
cycle. A beat passes its check only against an ARMED slot of its own
generation, and the slot leaves ARMED only when its written count reaches
the expected count. With each index sent once, every beat that passed its
check has been counted by then. A beat of a new tile is sampled no earlier
than the edge at which the loader samples ``desc_ready``, so its grant
reaches the counter four cycles after the arm cycle at the earliest.

A duplicate beat index breaks this, and the interface gives its outcome
(written and counted again). With a tile of two beats on slot 28, beat 0 is
sampled at edge n on port 0, its duplicate at n+1 on port 1 and beat 1 at
n+2 on port 2, with no bank conflict and no drain traffic. Beat 1 is checked
in the cycle after n+2, while the slot is still ARMED. The duplicate
completes the count in the cycle that ends at n+6, so the slot is RELEASED
from n+6 on, and the grant of beat 1 reaches the counter in the cycle that
ends at n+7. A trace of ``u_complete`` on slot 28 (a scratch copy of the
RTL, not kept) shows it::

  cycle to n+5  armed=1 increment=1 written=0 remaining=2 done=0
  cycle to n+6  armed=1 increment=1 written=1 remaining=1 done=1
  cycle to n+7  armed=0 increment=1 written=2 remaining=0 done=0

The unchanged RTL writes beat 1 into the store and counts it in
``BEATS_WRITTEN``, but the written count stays at 2 and the slot is released
once. The mutant counts it: the written count becomes 3, the remaining count
wraps to 255, and ``done`` rises a second time, which gives a second release
of slot 28.

Fix
---

The interface did not state what such a beat does, since it said only that a
late beat is dropped as stale. Its section Beat checks now gives both cases.
A beat that passed its check before the release is written and counted in
``BEATS_WRITTEN``, sets no flag and leaves the written count and the release
alone. A beat checked after the release is dropped as stale. The section
also states that the written count takes beats in the order in which they
are written, that a RELEASED slot never changes it, and when beats are
written in the order in which they are sampled. The row of a duplicate
index in Requests that meet points there.

The ``errors`` run now sends the sequence above after the range checks. It
checks that slot 28 is released once, reads ``SLOT_STATE(28)`` (written
count 2), ``BEATS_WRITTEN``, ``BEATS_DROPPED`` and ``ERR_STATUS``, and drains
the row, whose lane 1 must hold beat 1. The reference model takes a beat that
passes its check after the count is complete as written but not counted. It
reports a duplicate as a bench fault unless the test has declared it.
``tests/cases/mutant_counting_unarmed.patch`` applies the mutant to slot 28
of a copy of the RTL, and ``make bench-mutant-case`` passes only when the
``errors`` run fails on that copy.

Results
-------

The ``errors`` run on the mutant copy fails with both effects::

  ERROR at 637.245 ns: release of slot 28 at edge 892 while it is RELEASED
  ERROR at 681.300 ns: read of 1e0 returned 00030232, expected 00020232
  BENCH FAIL (2 errors)

The other eleven runs pass on the mutant, and the ``errors`` run of the
bench before this change passes on it too. The sign-off command, run with
``--only bench``, ``--only coverage`` and ``--only mutants`` and each with its
own output folder, gave::

  PASS  bench        16 of 16 items passed, 73 s
  PASS  coverage     3 of 3 items passed, 83 s
  PASS  mutants      2 of 2 items passed, 366 s

The mutants check now reports survivor 111 as caught by ``test=errors``,
with the same two errors. Survivor 109 remains and is covered by its proof.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench check, twelve runs (build included)
     - 72 s
     - 73 s
   * - simulation time of the twelve runs
     - 1.62 s
     - 1.28 s
   * - ``errors`` run, cycles
     - 3,489
     - 3,790
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (545 of 545), 100% (172 of 172)
   * - mutants, all and control
     - 100% (30 of 30), 90% (18 of 20)
     - 100% (30 of 30), 95% (19 of 20)

The twelve runs stay well under the 40 s allowed. The two simulation times
differ by the machine's noise, and the run adds 301 cycles. The ``before``
mutant figures are those of record r17.

Not checked
-----------

* A late beat granted after its slot is freed, or armed again, was not
  tested. The interface now says that it may be counted into the new tile,
  and the bench has no sequence for it.
* Beats written in the same cycle as the one that completes the count were
  not tested. The reference model does not count them, whereas the RTL does,
  so the bench keeps them apart.
* A beat delayed by a bank conflict or a drain reservation can be written
  after a younger beat of its slot. The model counts in the order of
  sampling, so the sequence avoids both.
* The whole sign-off run and the gate-level runs were not repeated.
