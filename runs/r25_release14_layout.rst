Release 1.4 layout: pins from a table and spare cells
=====================================================

Release 1.4 implements the block again from synthesis with the
``ERR_FIRST`` change in ``rtl/``, the pins of release 1.3 and spare cells.
The runs below were made at five layout threads on commits between 0e2327e
and dd81433, and each started from synthesis or from the stage that
changed. Figures of the flow's stages come from its own stage reports
(``build/rcu/STAGE/reports/STAGE.rpt``), with the closing stage timed on the
kit's extraction.

Synthesis of the new RTL gave 76,664 cells (release 1.2: 76,893).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - what changed
     - result
   * - base
     - new RTL, pins still ordered by a first placement, no spares
     - closing setup +1.7 ps at SS (``data_pointer`` into the ingress
       write-out register, 63 ps of clock skew against it), hold +6.1 ps,
       98,099 placed cells
   * - 1a
     - pins from ``flow/pin_table.txt``, stage ``spares``
     - stopped in ``scan_stitch``: ODB-0372, the stitching cannot take a
       spare flop's SI off the don't-touch tie net
   * - 1b
     - spare flops' SI left open until stitched
     - stopped in ``detail_place`` (DPL-0033): the cluster width counted
       each master once, so two clusters ran off the core's east edge, and
       the orientation was set after the location, so the cells of flipped
       rows stood one row low, over taps
   * - 1c
     - width from the mix's counts, orientation first
     - stopped in ``cts`` (ODB-0362): the removal of buffers left without
       loads after the chains moved tried to remove a spare inverter; it now
       skips don't-touch cells
   * - 1d
     - as 1c
     - routed: closing setup +10.7 ps at SS, hold +6.2 ps at FF, 98,638
       placed cells with the spares. Sign-off's slack check +11.3 and
       +5.3 ps. Sign-off's equiv check stopped at the netlist read: a tie
       cell and its net had the same name (``spare_c00_tie_low``), and the
       parasitics check found those 37 nets without parasitics
   * - 2
     - tie nets named ``spare_cNN_low``
     - the same placement, routing and figures as 1d (final DEF MD5
       27e21a3c60d42533937e0d099ffa9d4c); sign-off's equiv, rtl, structure,
       parasitics and slack checks pass
   * - 3
     - the reviewed pattern: three lines a band (0.12, 0.45, 0.88 of its
       height), steps of 30.5 um, three clusters a strip, a ``pclk``
       cluster at the APB bridge, 86 clusters, limit 30 um
     - placed: the farthest row position 27.1 um from a spare flop (a first
       try at 1/6, 1/2 and 5/6 with steps of 33.2 um gave 33.5 um, then
       32.7 um with 0.5 um of mouth clearance, both in channel mouths).
       Closing: the power recovery ended at 11.3 ps against its margin of
       12 ps on ``g_port[3].u_ingress.data_pointer[0]`` and was taken back
       whole, so the stage kept setup +33.6 ps but 17.0% SLVT cells and
       59.1% utilization
   * - 4
     - recovery margin 13 ps
     - taken back again, at 12.1 ps: the recovery finishes about a
       picosecond under any margin on the ends that start nearest the worst
   * - 5
     - recovery margin 12 ps, with the 838 cells on the paths into the 173
       ends within 10 ps of the worst held out of it
     - recovery kept (13,674 cells resized, 12.2 ps); closing setup +11.7 ps
       at SS, hold +6.1 ps at FF, SLVT 8.5%, utilization 58.6%, 99,352
       placed cells (98,062 without the spares); final DEF MD5
       552513bb8a3822704c58f6428591b3c6, the layout of records r26 and r27

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - run 2, setup / hold (ps)
     - run 2, placed cells
     - run 5, setup / hold (ps)
     - run 5, placed cells
     - release 1.2, setup / hold (ps)
   * - cts
     - -4.0 / +3.3
     - 97,199
     - -29.7 / +3.2
     - 97,229
     - +2.1 / +3.1
   * - route_global
     - -9.6 / -6.3
     - 98,204
     - +6.7 / -2.7
     - 99,067
     - +11.8 / -14.8
   * - route_detail
     - +7.7 / -6.7
     - 98,204
     - +12.4 / +0.7
     - 99,067
     - +16.5 / -4.9
   * - eco
     - +19.0 / +8.1
     - 98,577
     - +22.0 / +8.1
     - 99,292
     - +21.4 / +8.1
   * - closing
     - +10.7 / +6.2
     - 98,638
     - +11.7 / +6.1
     - 99,352
     - +12.5 / +6.1

Setup is at SS and hold at FF, from the flow's timer; the closing stage
times the kit's extraction. Run 2 carried 555 spares and run 5 carries
1,290.

The global route ended with 52 gcell edges over capacity in run 2 and 54
in run 5, and the detailed router with no violation in both. In run 2 at
global route the worst path was the I3 loop
(``g_port[0].u_ingress.replay_bank_older[6]`` into
``g_port[6].u_ingress.head_bank_0[8]``, -9.6 ps), launched 90 ps after its
capture on the global routes' estimate. The repairs after detailed routing
and the closing stage took it back, as in release 1.2.

In run 5 the closing stage leaves 11,009 buffers and 1,569 hold buffers
(release 1.2: 10,669 and 2,634). The placed cells without the 1,290 spares
are 98,062, 167 over the release 1.2 bound of 97,895 (run 2: 98,083).
No run of this release aimed at that bound; the pending row carries the
new figure.

Sign-off checks on run 2
------------------------

Run 5 was judged by the whole sign-off run of record r26; these partial
runs decided that the spares need no sign-off setting.

``signoff run signoff/rcu.toml --only equiv,rtl,structure,parasitics,slack
-j 4`` on the final DEF of run 2::

  PASS  structure    7 of 7 items passed, 29 s
  PASS  equiv        6 of 6 items passed, 74 s
  PASS  rtl          7 of 7 items passed, 549 s
        note: not a full proof: 5 of 76102 compare points rest on 20000 random cycles (u_regs.dropped_q[0], ...)
  PASS  parasitics   3 of 3 items passed, 647 s
  PASS  slack        42 of 42 items passed, 648 s
  figures: period_ns=0.714 setup_slack_ns=0.011275 hold_slack_ns=0.005332

The spare flops and gates need no setting in either check: a spare flop's
output feeds only the next flop's SI, which equiv and rtl compare with
``scan_en`` held at 0. The equivalence checker (``make equiv``) found the
routed netlist equal to the RTL, and the scan shift (``make scan-check``)
passed through all 17 chains, 1,515 or 1,516 flops each on ``clk`` and 59
on ``pclk``. The run of run 1d with ``--only slack,electrical,clocks,
parasitics`` passed electrical and slack and was stopped in the clocks
check's port audit.

Floorplan check of the final DEF of run 5::

  utilization 58.6% (cells 16838 um2, SRAMs 22472 um2, core 67101 um2), target 56%
  pins equal to the pin table: 2405
  scan flops 24411 in 17 chains
  spare cells 1290 in 86 clusters
  farthest row position from a spare flop 27.1 um at (243.5, 129.7), limit 30.0 um
  floorplan check: PASS

Run 2, with 37 clusters, gave 58.5% and 43.8 um against its limit of 45 um.

Routing cost of the spares
--------------------------

``make spare-route-cost`` routes the clock tree stage's database globally
as it stands and again with the spares taken out (their chain links closed
up):

.. list-table::
   :header-rows: 1

   * - figure
     - 37 clusters, with
     - without
     - 86 clusters, with
     - without
   * - gcell edges over capacity
     - 42
     - 40
     - 39
     - 43
   * - track use, all layers
     - 33.27%
     - 33.25%
     - 33.36%
     - 33.30%
   * - M2 tracks free
     - 1,281,999
     - 1,282,661
     - 1,281,246
     - 1,282,773
   * - wire length (um)
     - 1,878,010
     - 1,876,350
     - 1,881,742
     - 1,878,189

Not checked here
----------------

Power, drop, DRC, LVS, the clocks and timing audits, gatesim, and the
bench, mutants and coverage of the new bench were left to the whole
sign-off run of record r26.
