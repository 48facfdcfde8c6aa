Whole sign-off run on the final layout
======================================

The flow of commit fba6848 (SLVT clock tree, 14 ps of hold kept in the ECO
stage) built the final layout, and the sign-off command ran whole on it with
six jobs and ``--record`` in 1 hour 44 minutes. The bench, the mutant proof
and the project's checks of ``make signoff`` passed before it.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 59 s
  PASS  placement    4 of 4 items passed, 69 s
  PASS  design       14 of 14 items passed, 70 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  grid         7 of 7 items passed, 115 s
  PASS  equiv        6 of 6 items passed, 251 s
  PASS  crossings    7 of 7 items passed, 307 s
  PASS  coverage     3 of 3 items passed, 725 s
  PASS  lvs          7 of 7 items passed, 741 s
  PASS  bench        16 of 16 items passed, 880 s
  PASS  macros       7 of 7 items passed, 880 s
  PASS  electrical   13 of 13 items passed, 1237 s
  PASS  parasitics   3 of 3 items passed, 1240 s
  PASS  corners      11 of 11 items passed, 1242 s
  PASS  slack        42 of 42 items passed, 1244 s
  PASS  rtl          7 of 7 items passed, 1342 s
  PASS  power        4 of 4 items passed, 1632 s
  PASS  ir           2 of 2 items passed, 1962 s
  PASS  routing      6 of 6 items passed, 2332 s
  PASS  gatesim      24 of 24 items passed, 2435 s
  PASS  drc          3 of 3 items passed, 3193 s
  PASS  mutants      2 of 2 items passed, 3346 s
  PASS  exceptions   3 of 3 items passed, 6241 s
  PASS  clocks       16 of 16 items passed, 6242 s
  PASS  constrained  19 of 19 items passed, 6242 s
  PASS  sdc          21 of 21 items passed, 6244 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       0 of 1 items passed, 0 s

  SIGNOFF FAIL rcu (not signed off): 28 passed; failed: record

The one failure was the pending row ``rcu:record``, kept until a whole run
had written ``runs/signoff.csv``. The run wrote that file, so the row covered
no failure any more and the check asked for its removal. The row was removed
and the record committed (commit 751cd8a), and the release run of record r09
then ran on this layout from a fresh clone.

The timing audits (clocks, sdc, constrained, exceptions) search from each of
the 2,333 ports, before and after the path exceptions. Each took about
100 minutes, most of it on the 1,024 ``in_data`` inputs, so the patience of
the configuration is 4.

Slack
-----

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - SS
     - +14.3
     - 0
     - +23.5
     - 0
   * - func
     - TT
     - +114.7
     - 0
     - +14.7
     - 0
   * - func
     - FF
     - +153.6
     - 0
     - +4.7
     - 0
   * - shift
     - SS
     - +411.1
     - 0
     - +23.5
     - 0
   * - shift
     - TT
     - +500.6
     - 0
     - +14.7
     - 0
   * - shift
     - FF
     - +549.3
     - 0
     - +4.7
     - 0

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock insertion at SS, skew, worst clock slew at TT
     - 300 ps (mean), 57.8 ps, 23.9 ps
   * - port register skew at SS (bar 35.7 ps)
     - 35.5 ps, ``u_crossbar.g_bank[6].u_data.q[95]``
   * - power in the workload run, TT (SRAMs by their Liberty)
     - 168.5 mW, of which 94.9 mW in the 16 SRAMs
   * - static drop VDD, VSS
     - 2.54% (17.8 mV), 2.80% (19.6 mV)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 100% (30 of 30), 95% (19 of 20)
   * - router violations, DRC violations
     - 0, 0
   * - wire length, vias
     - 1.644 m, 1,548,911
   * - synthesized cells (sign-off's count)
     - 77,761
   * - SRAM clock lead over the SRAM input registers, FF and SS (flow's
       report after the ECO stage)
     - 38 to 70 ps, 52 to 98 ps

The drop check takes each SRAM's power from its Liberty model, 5.9 mW a
macro in the workload, which is more than the 2.0 mW of the specification,
so the figures above are on the safe side. The port register skew is within
0.3 ps of its bar at SS and is the closest margin of the run.

Hand-off views against sign-off
-------------------------------

``make handoff`` read the views back on the same layout. The netlist, SPEF
and hand-off SDC give the flow's extraction, so they read setup 9.5 ps lower
and FF hold 2.1 ps higher than sign-off.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, views (ps)
     - setup, sign-off (ps)
     - hold, views (ps)
     - hold, sign-off (ps)
   * - func
     - SS
     - +4.8
     - +14.3
     - +13.0
     - +23.5
   * - func
     - FF
     - +152.5
     - +153.6
     - +6.8
     - +4.7
   * - shift
     - SS
     - +399.4
     - +411.1
     - +33.1
     - +23.5
   * - shift
     - FF
     - +544.0
     - +549.3
     - +14.2
     - +4.7

The Liberty models, timed under a shell with every port at zero delay from
the clock pin, give setup +100.4, +234.6 and +307.6 ps and hold -249.9,
-199.5 and -172.9 ps at SS, TT and FF. The negative hold is the port budget
as seen from the pins, since inputs may change from the mean clock arrival
inside the block onwards.

Grid and drop reports
---------------------

``make grid-report``::

  M5   7659 tracks  taken  17.8%  limit 20%  ok
  M6   2903 tracks  taken  19.7%  limit 20%  ok
  M7   5744 tracks  taken  28.0%  limit 30%  ok
  grid share: PASS

``make ir-report``, with the power per instance of this run::

  rail   drop_mV  drop_%  limit  instance                     cell
  VDD       16.9    2.42   3.0%  PHY_EDGE_ROW_490_4_Left_2304 TAPCELL_ASAP7_75t_L
  VSS       18.9    2.70   3.0%  clkbuf_7_4__f_clk            BUFx12f_ASAP7_75t_SL

The report's own solver reads about 0.1 percentage point lower than the
sign-off check. The worst VDD point lies on a tap cell, which marks the
place of the worst drop rather than a load.
