Final layout: whole sign-off run
================================

The flow of commit 1d53836 (RTL frozen at efe3f24, ECO setup margin 20 ps,
hold margin 8 ps) gave the final layout. The sign-off command ran whole on it
with the constraints of commit 0d1ff73, which dropped two reset-to-output
bounds that matched no path (the layout was built with them, and they
constrained nothing). The run used eight jobs. The excerpt below is all that reported: the timing
audits of the clocks, sdc, constrained and exceptions checks, the goals and
the record had not ended after 95 minutes, and the run was not completed.
The early run on this layout's constraints passed sdc, constrained and
exceptions with ideal clocks.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 39 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  placement    4 of 4 items passed, 45 s
  PASS  structure    7 of 7 items passed, 55 s
  PASS  grid         7 of 7 items passed, 86 s
  PASS  bench        16 of 16 items passed, 212 s
  PASS  equiv        6 of 6 items passed, 212 s
  PASS  crossings    7 of 7 items passed, 259 s
  PASS  macros       7 of 7 items passed, 346 s
  PASS  coverage     3 of 3 items passed, 348 s
  PASS  lvs          7 of 7 items passed, 572 s
  PASS  electrical   13 of 13 items passed, 725 s
  PASS  parasitics   3 of 3 items passed, 725 s
  PASS  corners      11 of 11 items passed, 727 s
  PASS  slack        42 of 42 items passed, 728 s
  PASS  rtl          7 of 7 items passed, 972 s
  PASS  gatesim      24 of 24 items passed, 1185 s
  PASS  power        4 of 4 items passed, 1268 s
  PASS  ir           2 of 2 items passed, 1557 s
  PASS  routing      6 of 6 items passed, 1775 s
  PASS  drc          3 of 3 items passed, 1932 s
  PASS  mutants      2 of 2 items passed, 2028 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps and fill excluded), hold buffers
     - 106,484, 6,246
   * - utilization
     - 60.2%
   * - static drop VDD, VSS at 164 mW
     - 2.58% (18.1 mV), 2.71% (19.0 mV)
   * - SLVT share
     - 15.1%
   * - grid track share M5, M6, M7
     - 17.8%, 19.7%, 28.0%
   * - router violations
     - 0

The flow's own extraction reads setup 6.2 ps short on one I3-loop endpoint,
where sign-off meets it. The ECO stage's repair could not close that gap,
because the drain's reservation copies were read as clocked about 68 ps
after the ingress registers that they feed. The record of the SLVT clock
tree shows that the two were balanced and that the gap was the 5% derate on
the late and the early clock of a deep tree. The row ``flow_wns_ss`` in the
pending list kept CI's flow check honest about it.
