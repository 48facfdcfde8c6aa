Release 1.5 layout: the bridge repair
=====================================

Release 1.5 mends two faults of the APB bridge around resets, so the block
is implemented again from synthesis on the frozen outline, with release
1.4's floorplan, pins and spare pattern. The runs below were made at five
layout threads on commits 83d5198 to 8975293, each from synthesis or from
the stage that changed. Closing trials ran the closing stage alone on the
run's ECO-stage database at four threads. Figures of the flow's stages come
from its own stage reports, with the closing stage timed on the kit's
extraction.

Synthesis of the new RTL gave 76,700 cells (release 1.4: 76,664). The two
changes add about 40 cells in the bridge, and the rest is the synthesis of
the new netlist.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - what changed
     - result
   * - 1
     - new RTL, every stage from synthesis
     - stopped in ``closing``: "invalid command name NULL". A func-mode
       path into ``scan_out[3]`` lay within 10 ps of the worst setup slack,
       and the cell query on its port point gave the top cell, which has no
       instance. The held set now skips such points (3b4c7e0)
   * - 2
     - closing only
     - routed, but the power recovery was taken back whole: it took
       ``g_port[0]``'s I1 beat register bit 145, which started at 56.2 ps
       and was not held, to 9.9 ps against its 12 ps margin. Closing
       +26.3 ps setup, SLVT 17.6%, utilization 59.1%. Sign-off's slack,
       power and electrical checks alone: setup +26.6 ps, hold +6.2 ps,
       161.4 mW, of which 66.5 mW logic against the 66 mW release bar
   * - trial a
     - guard 35 ps, the worst path into each end
     - taken back: a side path into a held end (``g_port[3]``
       ``head_bank_1[13]``) ended at 11.5 ps
   * - trial b
     - guard 10 ps with a setup target of 9.6 ps for the recovery's count
     - taken back at 9.9 ps as in run 2, so the target does not enter the
       decision
   * - trial c
     - guard 35 ps, the ten worst paths into each end
     - kept: area -0.7%, worst 12.30 ps; closing +11.4 ps setup, +6.2 ps
       hold, SLVT 8.9%, 100,342 placed cells
   * - trial d
     - guard 20 ps, the ten worst paths into each end
     - kept: area -0.7%, worst 12.03 ps; closing +11.4 ps setup, +6.2 ps
       hold, SLVT 8.6%, 100,341 placed cells
   * - 3
     - guards of 20 ps and then 35 ps, ten paths an end (8975293)
     - kept at 20 ps as in trial d; closing +11.4 ps setup, +6.2 ps hold
       at FF, SLVT 8.6%, utilization 58.7%, 100,341 placed cells with the
       1,290 spares, router DRC 0, wiring faults 0. Final DEF MD5
       36fc31cf01d3efcc7509a4631b3b01bb

Run 3 is the layout of release 1.5. The final stage's own report reads
setup -32.8 ps on its own extraction (``u_crossbar`` bank 7 data and the
``g_port[7]`` write-out register), which the closing stage does not use
because that extraction reads these paths slower than the kit's extractor
and sign-off.

Global routing ended with 35 tracks of overflow on 35 gcell edges and no edge
short of tracks, as in release 1.4.

Flow check
----------

The flow check now fails on router DRC markers that ``signoff/pending`` does
not list. On a copy of run 2's closing database with routing obstructions on
M2 to M5 over the cell nearest the core's middle (``make flow-check-bad``):

.. list-table::
   :header-rows: 1

   * - check
     - ``flow_router_drc``
     - verdict
   * - before (the check at feb9c6e)
     - 96 (85 shorts, 9 metal spacing, 2 end-of-line)
     - FLOW CHECK PASS, exit 0
   * - after (066baad)
     - 96
     - FLOW CHECK FAIL: "router DRC: 96 markers and signoff/pending does
       not list flow_router_drc"

In the whole sign-off run of record r29, ``make flow-check-bad`` on run 3's
closing database gave 99 markers and failed the check as it should, and
``make flow-check`` passed the layout itself with ``flow_router_drc`` 0.

``.ci/run`` in a fresh clone of commit 8975293 with an empty ``HOME`` and an
empty build passed 14 of 14 steps in 37.4 minutes, beside the sign-off run.
Its closing stage wrote the same DEF as run 3 (MD5
36fc31cf01d3efcc7509a4631b3b01bb).

Not run
-------

No trial of the placed-cell count was made. The count without the spares
rose from 98,062 to 99,051, against the release 1.2 bound of 97,895.
