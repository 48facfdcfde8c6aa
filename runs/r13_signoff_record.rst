Whole sign-off run on the release 1.1 layout
============================================

The flow of commit 3dc90d6 built the release 1.1 layout (trial E of record
r12 with the port buffer put back by the ECO stage), and the sign-off
command ran whole on it with six jobs and ``--record`` in 1 hour 53 minutes. The
project's checks of ``make signoff`` (hand-off views and their read-back,
floorplan, grid share, SLVT share, scan shift through 17 chains, the bench
runs, the four-state runs, the wait-bound failing case and the mutant
proof) ran beside it on the same layout and passed.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 54 s
  PASS  placement    4 of 4 items passed, 55 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  grid         7 of 7 items passed, 93 s
  PASS  crossings    7 of 7 items passed, 459 s
  PASS  equiv        6 of 6 items passed, 488 s
  PASS  lvs          7 of 7 items passed, 535 s
  PASS  macros       7 of 7 items passed, 614 s
  PASS  coverage     3 of 3 items passed, 680 s
  PASS  rtl          7 of 7 items passed, 954 s
  PASS  electrical   13 of 13 items passed, 1188 s
  PASS  parasitics   3 of 3 items passed, 1191 s
  PASS  slack        42 of 42 items passed, 1194 s
  PASS  corners      11 of 11 items passed, 1194 s
  PASS  bench        16 of 16 items passed, 1411 s
  PASS  routing      6 of 6 items passed, 1945 s
  PASS  power        4 of 4 items passed, 1999 s
  PASS  gatesim      24 of 24 items passed, 2168 s
  PASS  ir           2 of 2 items passed, 2328 s
  PASS  drc          3 of 3 items passed, 3251 s
  PASS  mutants      2 of 2 items passed, 3401 s
  PASS  exceptions   3 of 3 items passed, 6790 s
  PASS  clocks       16 of 16 items passed, 6790 s
  PASS  constrained  19 of 19 items passed, 6790 s
  PASS  sdc          21 of 21 items passed, 6792 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The record check is not applicable in a run that
writes ``runs/signoff.csv``, so it compared nothing; the release run of
record r14 compares its figures with this file.

A first whole run on this layout before the port fix failed the electrical
check on ``scan_out[8]`` (``1 ports meet logic with no buffer or pad
between``) and was stopped once the cause was known. Every other check that
had finished by then passed.

Slack
-----

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +9.6
     - +25.1
   * - func
     - TT
     - +105.8
     - +17.0
   * - func
     - FF
     - +142.8
     - +2.3
   * - shift
     - SS
     - +401.9
     - +25.1
   * - shift
     - TT
     - +494.3
     - +17.0
   * - shift
     - FF
     - +545.4
     - +2.3

TNS is 0 for every mode and corner.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r08)
     - release 1.1
   * - placed cells, of them hold buffers
     - 104,094, 3,942
     - 97,895, 2,240
   * - cell area, utilization
     - 17,493 um2, 59.8%
     - 17,137 um2, 59.3%
   * - port register skew at SS (bar 35.7 ps)
     - 35.5 ps
     - 19.0 ps, ``u_drain.g_out[0].lane_q[112]``
   * - worst clock slew at TT
     - 23.9 ps
     - 28.1 ps
   * - power in the workload run, TT
     - 168.5 mW (logic 73.6 mW)
     - 167.7 mW (logic 72.9 mW)
   * - static drop VDD, VSS
     - 2.54%, 2.80%
     - 2.58% (18.1 mV), 2.73% (19.1 mV)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 100%, 95%
     - 100% (30 of 30), 95% (19 of 20)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - wire length, vias
     - 1.644 m, 1,548,911
     - 1.618 m, 1,486,956
   * - global route overflow (flow)
     - 54 edges
     - 32 edges

The setup slack at SS fell from +14.3 to +9.6 ps, since the ECO stage ends
on the flow's own +0.4 ps against +4.8 ps before. FF hold fell from +4.7 to
+2.3 ps, because the ECO keeps the same 14 ps of hold margin on the flow's
extraction, which reads the gated subtrees faster than sign-off's. The
static drop of VDD rose by 0.04 points and that of VSS fell by 0.07, both
under 3%. The port register skew at SS fell from 35.5 to 19.0 ps, so the
closest margin of release 1.0 is gone: with the setup repairs free to remove
buffers, the registers on port paths sit closer to the mean clock arrival.

Not run or not covered
----------------------

* The DRC deck ran on 141 of the die's 703 windows, as sign-off draws them.
  The drc check ran again alone on the same layout with ``--seed 2``
  (``signoff run --only drc --seed 2``): it passed, with 0 violations, on
  another 141 windows, 96 of them new. ``scripts/drc_windows.py`` tells
  the windows apart by their M3 shapes and counts 237 of the 703 windows
  checked by the two runs (three windows without M3 are counted once for
  each run, so the count may be up to three high). The other windows are
  not checked.
* LVS traces the GDS's metal and vias to the cells' pins (the kit has no
  LVS deck) and takes the SRAMs as black boxes.
* The rtl check proves 76,032 of 76,037 compare points. The five bits of
  ``u_regs.dropped_q`` rest on 20,000 random cycles.
* The crossings search skips the shift mode, which only shifts the scan
  chains.
* Power leaves out glitches, and SRAM power and drop rest on the SRAM's
  Liberty and the limits' 2.0 mW a macro.

Release run, not finished
-------------------------

After this run, a fresh clone of commit b891f74 with an empty ``build/``
passed ``.ci/run`` (9 steps passed, 0 failed, with an empty ``HOME`` and no
``FLOW_HOME`` in the environment) and rebuilt the same final DEF (MD5
8969b049b6236c23ef3a0464a6e8c662). ``make signoff SIGNOFF_FLAGS=--release``
then ran there. Its prerequisites passed, and 25 checks passed before the
run was stopped unfinished at the timing audits (clocks, sdc, constrained,
exceptions), so it gave no verdict. Release 1.1 has no release run yet. A
third DRC draw (``--seed 3``) was stopped with it and counts for nothing.

