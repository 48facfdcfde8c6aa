Runs
====

RTL freeze is at commit efe3f24. The outline is frozen at 56% utilization of
the synthesized cells (14,914 um2 with scan flops) and the SRAMs
(22,472 um2): core 365.472 x 183.600 um, die 367.632 x 185.760 um
(68,291 um2). After the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

Each row is a run that decided something. Timing is at SS with 5% OCV and
the constraints' uncertainty. Figures rest on the typical-only SRAM model
where a path meets an SRAM, so those are estimates.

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
     - +10.4
     - 0
     - +5.2
     - 4 edges, 1 track each
     - 0
     - 99,069
     - 59.2%
   * - *Strengthened grid and the reset bypass* (second run)
     - 176f77c
     - sign-off (stopped in DRC)
     - met
     - 0
     - -2.1 (FF)
     - 63 edges
     - 0
     - 105,312
     - 60.1%
   * - *Strengthened grid and the reset bypass* (partial run)
     - 24c09c8
     - sign-off (timing and logic only)
     - -1.0
     - -1.0
     - met
     - not recorded
     - 0
     - 106,390
     - 60.2%
   * - *Final layout: whole sign-off run*
     - 1d53836
     - sign-off (whole)
     - met
     - 0
     - met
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
