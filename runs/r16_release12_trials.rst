Release 1.2 trials: clock power, hold at its cause, cells
=========================================================

Release 1.2 starts from release 1.1 (layout of commit 3dc90d6) with two
changes for power: the RTL gates the I1 beat registers and the descriptor
fields (commit 2a19600, design review rows 19 to 26), and the clock tree may
use the x4f and x6f SLVT buffers (trial G of record r12). The aims were
logic power at most 66 mW, FF hold at sign-off at least +4.7 ps in both
modes, setup at SS at least +9.6 ps, and at most 97,895 placed cells. Each
trial below ran the flow from the stage that it changed, at 5 layout
threads, and all but D and F were judged by sign-off's ``parasitics``,
``slack``, ``electrical``, ``power`` and ``ir`` checks alone (``--only``,
each with its own ``--out``). Logic power is sign-off's power of the workload
at TT without the SRAMs, grouped by ``scripts/breakdown.py power``.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock tree, global route: cells
     - end of flow: cells, hold buffers
     - sign-off: SS setup, FF hold (func and shift)
     - logic power (mW)
     - outcome
   * - release 1.1
     - none
     - 95,599, 96,612
     - 97,895, 2,240
     - +9.6, +2.3
     - 72.9
     - reference (record r13)
   * - A
     - gated RTL, tree with x4f and x6f, flow as in release 1.1
     - 97,384, 100,505
     - 101,576, 4,491
     - +36.2, +2.3
     - 66.2
     - rejected: 2,250 more hold buffers, hold as thin as before
   * - B
     - A, closing stage on the kit's extraction (setup 11 ps, hold 6 ps),
       ECO hold margin 8 ps, no hold repair of its own at global route
     - 97,384, 100,021
     - 100,523, 3,437
     - +38.5, +5.8
     - 66.1
     - kept
   * - C
     - B, leaves of input registers moved one tree level up
     - 96,631, 97,960
     - 98,522, 2,621
     - +35.8, +5.9
     - 66.1
     - kept
   * - D
     - C, power recovery on the kit's extraction down to 11 ps
     - as C
     - as C
     - not run
     - not run
     - the repair took the recovery back: it ended at 10.999 ps, under its
       own margin
   * - E
     - C, power recovery down to 12 ps
     - as C
     - 98,523, 2,622
     - +5.1, +5.7
     - 64.3
     - rejected: the routes of the 12,245 resized cells cost 7 ps of setup
   * - F
     - C, power recovery down to 19 ps
     - as C
     - as C
     - not run
     - not run
     - the repair took the recovery back at 15.5 ps
   * - G
     - E, with a second repair pass on a new extraction
     - as C
     - 98,536, 2,635
     - see record r17
     - see record r17
     - the layout of release 1.2 (12.5 ps of setup and 6.1 ps of hold on
       the kit's extraction at the end of the flow)

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.1
     - A
     - C
     - E
   * - clock tree
     - 17.79
     - 12.50
     - 12.63
     - 12.63
   * - flops
     - 26.32
     - 24.07
     - 24.28
     - 24.23
   * - repair buffers
     - 14.39
     - 14.66
     - 14.53
     - 13.05
   * - port buffers
     - 1.40
     - 1.50
     - 1.51
     - 1.48
   * - hold buffers
     - 0.39
     - 0.94
     - 0.51
     - 0.51
   * - logic, clock gates and SRAM taps
     - 12.58
     - 12.54
     - 12.63
     - 12.43
   * - logic
     - 72.86
     - 66.21
     - 66.09
     - 64.33

The gating and the smaller tree together took 5.3 mW from the tree and
2.2 mW from the flops. The two were not tried apart in this release. The
power recovery of the closing stage took 1.8 mW more, from the repair
buffers and the logic.

Hold at its cause
-----------------

In trial A the ECO stage kept its 14 ps of hold margin, and sign-off still
read +2.3 ps at FF, because the margin covers the extraction gap on average
and not on the ends where it is largest (record r15). The closing stage of
trial B repairs on the kit's extraction, as sign-off reads it, and FF hold
at sign-off came to +5.8 ps with 1,054 fewer hold buffers.

The remaining buffers sat mostly on the input paths into the I0 registers
(1,573 in trial B, 616 in release 1.1). An input's minimum delay of 0 counts
from the early arrival of the mean clock, and at FF the I0 registers were
clocked up to 32 ps after it with the smaller tree buffers. Trial C moves
each leaf buffer that clocks mostly input registers, and sits later than
10 ps ahead of the mean at FF, one tree level up, and takes the move back
where the registers would come more than 28 ps ahead of the mean at either
corner. 72 leaves moved and one was taken back (``cts_input_registers.rpt``
of the clock tree stage). The hold buffers on these paths fell from 1,573 to
763. The port registers then lie 29.6 ps ahead to 16.3 ps after the mean at
SS after the tree, inside the bar of 35.7 ps. The I1 registers, clocked
behind their new gate, took 497 hold buffers on the paths from I0.

In trials A and B the setup repair at global route padded 853 to 1,807 hold
misses on its own, read on the global routes, where the small leaf buffers
read up to 20 ps slower than once extracted. The flow's own hold repair at
that stage was taken out in trial B.

Cells
-----

The cells stay 641 over the bound of 97,895 in trial G, against 100,523 and
98,522 for trials B and C. Against release 1.1 the layout has 40 more clock
gates, 254 more tree buffers, which the gated subtrees need, 395 more hold
buffers, of which 497 on the new paths from I0 into I1, and 213 fewer
repair buffers. These are the three attempts that the placed cells had in
this release, and the bound stays listed in ``signoff/pending``.

What was not checked
--------------------

* No trial but G had a whole sign-off run. The ``clocks`` check, with the
  port register skew, ran only in record r17. The flow's own port register
  report stands in for it in the trials.
* The tree and the gating were not tried apart, so their shares of the
  power saving are not known.
* Trials D and F made no layout that differs from C beyond a few rerouted
  nets, and were not signed off.
