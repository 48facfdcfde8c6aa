Runs
====

RTL freeze is at commit efe3f24. The outline is frozen at 56% utilization of
the synthesized cells (14,914 um2 with scan flops) and the SRAMs
(22,472 um2): core 365.472 x 183.600 um, die 367.632 x 185.760 um
(68,291 um2). After the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

Each row is a run that decided something. Rows of sign-off runs give setup
WNS and hold WNS for each mode at SS, TT and FF from the sign-off report,
with 5% OCV and the constraints' uncertainty. Rows of flow runs give the
flow's own setup at SS and hold at FF after the ECO stage. Figures rest on
the typical-only SRAM model where a path meets an SRAM, so those are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - placed cells
     - utilization
   * - *Trial placement at full size*
     - f52fc70
     - clock tree
     - -2014 (placement), -342 (tree)
     - -82,738 (placement)
     - -45.5 (tree)
     - not routed
     - not routed
     - 84,984
     - 57.3%
   * - *I3 loop and reset outputs after the RTL restructure*
     - 2ab6829
     - placement
     - +16.2
     - 0
     - not run
     - not routed
     - not routed
     - 91,428
     - not recorded
   * - *First routed layout and first whole sign-off run*
     - 40dcac1
     - sign-off (whole)
     - func +10.4/+122.8/+163.2; shift +403.6/+498.9/+550.6 (SS/TT/FF)
     - 0 everywhere
     - func +15.4/+16.4/+5.2; shift +15.4/+16.4/+5.2 (SS/TT/FF)
     - 4 edges, 1 track each
     - 0
     - 99,069
     - 59.2%
   * - *Strengthened grid and the reset bypass* (second run)
     - 176f77c
     - sign-off (stopped in DRC)
     - func +11.4/+115.7/+156.5; shift +408.0/+500.6/+547.3 (SS/TT/FF)
     - 0 everywhere (hold TNS -12.1 at FF)
     - func +10.0/+5.4/-2.1; shift +10.0/+5.4/-2.1 (SS/TT/FF)
     - 63 edges
     - 0
     - 105,312
     - 60.1%
   * - *Strengthened grid and the reset bypass* (partial run)
     - 24c09c8
     - sign-off (timing and logic only)
     - func -1.0/+125.1/+164.8; shift +415.3/+499.7/+544.0 (SS/TT/FF)
     - func SS -1.0, else 0
     - func +9.5/+10.8/+2.0; shift +9.5/+10.8/+2.0 (SS/TT/FF)
     - not recorded
     - 0
     - 106,390
     - 60.2%
   * - *Final layout: whole sign-off run*
     - 1d53836
     - sign-off (whole)
     - func +1.2/+125.6/+166.0; shift +415.3/+499.7/+544.0 (SS/TT/FF)
     - 0 everywhere
     - func +9.6/+11.4/+2.3; shift +9.6/+11.4/+2.3 (SS/TT/FF)
     - not recorded
     - 0
     - 106,484
     - 60.2%
   * - *SLVT clock tree*: rebuild with the LVT tree
     - 5128860
     - final (flow)
     - +0.3
     - 0
     - +8.0 (FF)
     - 56 edges
     - 0
     - 105,466
     - 60.1%
   * - *SLVT clock tree*
     - 6cc7bbe
     - final (flow)
     - +4.7
     - 0
     - +7.6 (FF)
     - 54 edges
     - 0
     - 103,578
     - 59.8%
   * - *SLVT clock tree*: whole sign-off run, stopped (r07)
     - 6cc7bbe
     - sign-off (stopped after slack)
     - not kept
     - not kept
     - FF -2.2 in func and shift (3 endpoints, -2.7 in all)
     - 54 edges
     - 0
     - 103,578
     - 59.8%
   * - *FF hold margin*: whole sign-off run with the record (r08)
     - fba6848
     - sign-off (whole, all checks but record passed)
     - func +14.3/+114.7/+153.6; shift +411.1/+500.6/+549.3 (SS/TT/FF)
     - 0 everywhere
     - func +23.5/+14.7/+4.7; shift +23.5/+14.7/+4.7 (SS/TT/FF)
     - 54 edges
     - 0
     - 104,094
     - 59.8%
   * - *Release run from a fresh clone* (r09)
     - 751cd8a
     - sign-off (whole, ``--release``), SIGNOFF PASS
     - func +14.3/+114.7/+153.6; shift +411.1/+500.6/+549.3 (SS/TT/FF)
     - 0 everywhere
     - func +23.5/+14.7/+4.7; shift +23.5/+14.7/+4.7 (SS/TT/FF)
     - 54 edges
     - 0
     - 104,094
     - 59.8%
   * - *Layout steps moved behind procs* (r10)
     - 5ec5213
     - flow to views and flow check; final DEF MD5 equal to release 1.0
     - flow SS +4.75
     - 0
     - flow FF +13.21
     - 54 edges
     - 0
     - 104,094
     - 59.8%
   * - *Cells and power of release 1.0* (r11)
     - 5ec5213
     - analysis of the release 1.0 layout, no layout change
     - as release 1.0
     - as release 1.0
     - as release 1.0
     - 54 edges
     - 0
     - 104,094
     - 59.8%
   * - *Cell recovery at the cause*, trial E (r12)
     - 3dc90d6
     - flow to the ECO stage; five other trials rejected
     - flow SS +0.4
     - 0
     - flow FF +14.1
     - 32 edges
     - 0
     - 97,895
     - 59.3%
   * - *Whole sign-off run on the release 1.1 layout* (r13)
     - 3dc90d6
     - sign-off (whole, ``--record``), SIGNOFF PASS
     - func +9.6/+105.8/+142.8; shift +401.9/+494.3/+545.4 (SS/TT/FF)
     - 0 everywhere
     - func +25.1/+17.0/+2.3; shift +25.1/+17.0/+2.3 (SS/TT/FF)
     - 32 edges
     - 0
     - 97,895
     - 59.3%
   * - *Release run of release 1.1 from a fresh clone* (r14)
     - 16a743e (layout of 3dc90d6)
     - sign-off (whole, ``--release``), SIGNOFF PASS
     - func +9.6/+105.8/+142.8; shift +401.9/+494.3/+545.4 (SS/TT/FF)
     - 0 everywhere
     - func +25.1/+17.0/+2.3; shift +25.1/+17.0/+2.3 (SS/TT/FF)
     - 32 edges
     - 0
     - 97,895
     - 59.3%
   * - *Extraction of the ECO stage against sign-off* (r15)
     - 3dc90d6 (layout of release 1.1)
     - the release 1.1 layout timed on five extractions
     - func SS +9.15 on sign-off's SPEF, +0.36 on the ECO stage's
     - 0
     - func FF +2.28 on sign-off's SPEF, +14.11 on the ECO stage's
     - 32 edges
     - 0
     - 97,895
     - 59.3%
   * - *Release 1.2 trials*, trial G (r16)
     - 320885b
     - closing stage; trials A, B, C and E signed off by slack, power and
       drop alone
     - func SS +12.5 on the kit's extraction (trial C at sign-off +35.8)
     - 0
     - func FF +6.1 on the kit's extraction (trial C at sign-off +5.9)
     - 41 edges
     - 0
     - 98,536
     - 58.4%
   * - *Whole sign-off run on the release 1.2 layout* (r17)
     - 1561473
     - sign-off (whole, ``--record``), SIGNOFF PASS
     - func +14.3/+90.8/+126.0; shift +438.8/+519.7/+562.1 (SS/TT/FF)
     - 0 everywhere
     - func +15.1/+9.7/+6.1; shift +15.1/+9.7/+6.1 (SS/TT/FF)
     - 41 edges
     - 0
     - 98,535
     - 58.4%
   * - *Release run of release 1.2 from a fresh clone* (r18)
     - 5bfa789 (layout of 1561473)
     - sign-off (whole, ``--release``), SIGNOFF PASS
     - func +14.3/+90.8/+126.0; shift +438.8/+519.7/+562.1 (SS/TT/FF)
     - 0 everywhere
     - func +15.1/+9.7/+6.1; shift +15.1/+9.7/+6.1 (SS/TT/FF)
     - 41 edges
     - 0
     - 98,535
     - 58.4%
   * - *Mutant survivor 111* (r19)
     - e9afd05
     - bench, coverage and mutants checks alone, with the RTL and layout
       unchanged
     - as release 1.2
     - as release 1.2
     - as release 1.2
     - 41 edges
     - 0
     - 98,535
     - 58.4%
   * - *Functional ECO of release 1.3*, trial D (r20)
     - 89a931c (on the layout of 1561473)
     - ECO stages through GDS; frozen, structure, crossings, slack and
       electrical checks alone
     - func SS +11.3 on the kit's extraction (trials A to C: -149.8, -74.5,
       -30.2 on the flow's)
     - 0
     - func FF +6.1 on the kit's extraction
     - not rerun
     - 0
     - 98,942
     - 58.5%
   * - *Whole sign-off run of the release 1.3 ECO* (r21)
     - 5988e49 (ECO layout of 89a931c)
     - sign-off (whole, ``--record``, ECO configuration), SIGNOFF PASS
     - func +12.6/+91.1/+126.9; shift +224.0/+363.1/+438.9 (SS/TT/FF)
     - 0 everywhere
     - func +15.1/+9.7/+6.1; shift +15.1/+9.7/+6.1 (SS/TT/FF)
     - not rerun
     - 0
     - 98,942
     - 58.5%
   * - *Release run of release 1.3 from a fresh clone* (r22)
     - 683ca36 (ECO layout of 89a931c)
     - sign-off (whole, ``--release``, ECO configuration), SIGNOFF PASS;
       the release 1.2 configuration's run stopped after 11 checks
     - func +12.6/+91.1/+126.9; shift +224.0/+363.1/+438.9 (SS/TT/FF)
     - 0 everywhere
     - func +15.1/+9.7/+6.1; shift +15.1/+9.7/+6.1 (SS/TT/FF)
     - not rerun
     - 0
     - 98,942
     - 58.5%
   * - *Whole sign-off run of the release 1.2 configuration for release 1.3* (r23)
     - 2ed0832 (release 1.2 layout of 1561473)
     - sign-off (whole, ``--record``, release 1.2 configuration), SIGNOFF
       PASS, figures equal to r17's; views from the kit's extraction;
       four-state runs of both routed netlists
     - func +14.3/+90.8/+126.0; shift +438.8/+519.7/+562.1 (SS/TT/FF)
     - 0 everywhere
     - func +15.1/+9.7/+6.1; shift +15.1/+9.7/+6.1 (SS/TT/FF)
     - not rerun
     - 0
     - 98,535
     - 58.4%
   * - *Release run of both configurations of release 1.3* (r24)
     - 7d345b5 (release 1.2 layout of 1561473, ECO layout of 89a931c)
     - sign-off (whole, ``--release``) in a fresh clone: release 1.2
       configuration SIGNOFF PASS (29 checks), ECO configuration SIGNOFF
       PASS (30 checks), record 18 of 18 each; both layouts rebuilt with
       their checksums; CI 16 of 16 beside it; figures of the release 1.2
       configuration (ECO: as r22)
     - func +14.3/+90.8/+126.0; shift +438.8/+519.7/+562.1 (SS/TT/FF)
     - 0 everywhere
     - func +15.1/+9.7/+6.1; shift +15.1/+9.7/+6.1 (SS/TT/FF)
     - not rerun
     - 0
     - 98,535
     - 58.4%
   * - *Release 1.4 layout: pins from a table and spare cells* (r25)
     - 0e2327e to dd81433
     - flow to GDS in five runs (pins from the table, 37 then 86 spare
       clusters, the closing recovery held off the paths nearest the
       worst); partial sign-off (equiv, rtl, structure, parasitics, slack)
       on the 37-cluster layout; floorplan check of both; routing cost of
       the spares
     - flow closing +11.7 (SS, run 5); sign-off func +11.3 at SS on run 2
     - 0
     - flow +6.1 (FF, run 5); sign-off +5.3 on run 2
     - 54 at global route (run 5)
     - 0
     - 99,352 with 1,290 spares (98,062 without)
     - 58.6%
   * - *Whole sign-off run of release 1.4* (r26)
     - dd81433 (layout of run 5 of r25)
     - sign-off (whole, ``--record``), SIGNOFF PASS, 28 checks; every
       project check of ``make signoff``
     - func +13.5/+113.4/+156.4; shift +224.2/+368.4/+447.2 (SS/TT/FF)
     - 0 everywhere
     - func +14.1/+11.4/+6.0; shift +14.1/+11.4/+6.0 (SS/TT/FF)
     - 54 at global route
     - 0
     - 99,352 with 1,290 spares (98,062 without)
     - 58.6%
   * - *Release run of release 1.4 from a fresh clone* (r27)
     - c60ef30 (layout of run 5 of r25, rebuilt)
     - ``make signoff SIGNOFF_FLAGS=--release`` as one command from an
       empty build: layout rebuilt with the same final DEF, every project
       check, SIGNOFF PASS with the release bars, 29 checks, record 18 of
       18; CI 13 of 13 beside it
     - as r26
     - 0 everywhere
     - as r26
     - 54 at global route
     - 0
     - 99,352 with 1,290 spares (98,062 without)
     - 58.6%
   * - *Release 1.5 layout: the bridge repair* (r28, run 3)
     - 8975293
     - final, with closing trials of the power recovery's held paths
     - closing +11.4 (kit's extraction)
     - 0
     - +6.2 (FF, closing)
     - 35 at global route
     - 0
     - 100,341 with 1,290 spares (99,051 without)
     - 58.7%
   * - *Whole sign-off run of release 1.5* (r29)
     - 8975293 (layout of run 3 of r28)
     - sign-off (whole, ``--record``), SIGNOFF PASS, 28 checks; every
       project check of ``make signoff``, the flow check and its bad case
       among them
     - func +12.0/+113.7/+164.8; shift +240.4/+384.2/+461.0 (SS/TT/FF)
     - 0 everywhere
     - func +15.8/+10.8/+6.0; shift +15.8/+10.8/+6.0 (SS/TT/FF)
     - 35 at global route
     - 0
     - 100,341 with 1,290 spares (99,051 without)
     - 58.7%
   * - *Release run of release 1.5 from a fresh clone* (r30)
     - fb1c784 (layout of run 3 of r28, rebuilt)
     - ``make signoff SIGNOFF_FLAGS=--release`` as one command from an
       empty build: layout rebuilt with the same final DEF, every project
       check, SIGNOFF PASS with the release bars, 29 checks, record 18 of
       18
     - as r29
     - 0 everywhere
     - as r29
     - 35 at global route
     - 0
     - 100,341 with 1,290 spares (99,051 without)
     - 58.7%
   * - *Release 1.6 layout: the bridge's hold registers* (r31, run 3)
     - 35b0a43
     - final, with the closing step that sizes up the buffers above late
       port register leaves
     - closing +11.6 (kit's extraction)
     - 0
     - +6.2 (FF, closing)
     - 73 at global route
     - 0
     - 100,654 with 1,290 spares (99,364 without)
     - 58.8%
   * - *Whole sign-off run of release 1.6* (r32)
     - 35b0a43 (layout of run 3 of r31, rebuilt in a fresh clone)
     - ``make signoff`` from an empty build passed every project check; the
       sign-off call with ``--record`` was stopped in the exceptions audit,
       22 checks passed, none failed, no verdict
     - func +11.9/+111.5/+149.4; shift +252.1/+390.7/+466.7 (SS/TT/FF)
     - 0 everywhere
     - func +8.0/+11.7/+6.1; shift +8.0/+11.7/+6.1 (SS/TT/FF)
     - 73 at global route
     - 0
     - 100,654 with 1,290 spares (99,364 without)
     - 58.8%
   * - *Sign-off record of release 1.6* (r33)
     - 35b0a43 (layout of run 3 of r31, rebuilt in the fresh clone of r32)
     - sign-off (whole, ``--record``), SIGNOFF PASS, 28 checks; figures
       in ``runs/signoff.csv`` at 66ea60a
     - func +11.9/+111.5/+149.4; shift +252.1/+390.7/+466.7 (SS/TT/FF)
     - 0 everywhere
     - func +8.0/+11.7/+6.1; shift +8.0/+11.7/+6.1 (SS/TT/FF)
     - 73 at global route
     - 0
     - 100,654 with 1,290 spares (99,364 without)
     - 58.8%
   * - *Release run of release 1.6 from a fresh clone* (r34)
     - 66ea60a (layout of run 3 of r31, rebuilt in a fresh clone at
       e78d9f3)
     - ``make signoff SIGNOFF_FLAGS=--release``: every project check
       passed; SIGNOFF PASS with the release bars, record compared
     - as r33
     - 0 everywhere
     - as r33
     - 73 at global route
     - 0
     - 100,654 with 1,290 spares (99,364 without)
     - 58.8%
