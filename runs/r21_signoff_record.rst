Whole sign-off runs of release 1.3: the ECO and the release 1.2 layout
======================================================================

Both configurations ran whole with six jobs and ``--record``, one after the
other, as the two sign-off calls of ``make signoff`` do. The project's checks
that ``make signoff`` runs ahead of them were made as their own make calls
on the same build and passed: the ECO's hand-off views and their read-back
(39 items, abstract equal to the released one), the scan shift through the
17 chains of the ECO netlist (1,774 shift cycles, chain 14 at 1,518 flops),
the thirteen bench runs of the patched copy, its four four-state runs, the
proof of ``ERR_FIRST`` with its bad case failing, the clock arrivals of
record r20, the flow check and the equivalence of the ECO netlist against
the patched RTL. The release's own checks passed in the runs of record r17
on the same layout and were not repeated, but for those that CI repeats.

ECO configuration
-----------------

The ECO layout of commit 89a931c (the same DEF, MD5
631d1340854c16b9301a503f18a08435, rebuilt at commit 2c9069a and in a fresh
clone of commit e1c0afe), judged at commit 5988e49 by ``signoff run
signoff/rcu_eco.toml -j 6 --record`` in 1 hour 42 minutes::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 71 s
  PASS  placement    4 of 4 items passed, 81 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  design       14 of 14 items passed, 163 s
  PASS  crossings    8 of 8 items passed, 270 s
  PASS  macros       7 of 7 items passed, 279 s
  PASS  frozen       7 of 7 items passed, 532 s
  PASS  equiv        6 of 6 items passed, 640 s
  PASS  lvs          7 of 7 items passed, 741 s
  PASS  bench        16 of 16 items passed, 780 s
  PASS  coverage     3 of 3 items passed, 985 s
  PASS  parasitics   3 of 3 items passed, 1180 s
  PASS  electrical   13 of 13 items passed, 1180 s
  PASS  slack        42 of 42 items passed, 1186 s
  PASS  corners      11 of 11 items passed, 1186 s
  PASS  rtl          7 of 7 items passed, 1248 s
  PASS  power        4 of 4 items passed, 1590 s
  PASS  gatesim      24 of 24 items passed, 1939 s
  PASS  ir           2 of 2 items passed, 2041 s
  PASS  routing      6 of 6 items passed, 2190 s
  PASS  drc          3 of 3 items passed, 3050 s
  PASS  mutants      2 of 2 items passed, 3136 s
  PASS  exceptions   3 of 3 items passed, 6109 s
  PASS  constrained  19 of 19 items passed, 6111 s
  PASS  clocks       16 of 16 items passed, 6111 s
  PASS  sdc          21 of 21 items passed, 6123 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed. The goals hold the ECO's bounds (``cells_added`` 425 of
440, ``cells_removed`` 18 of 18, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 782 of 860), and [frozen] found no change outside its
``except`` list, every name of which matched a change.

::

  setup/func/SS   0.01259 ns, g_port[6].u_ingress.i0_tag[7]$_DFF_P_/QN to g_port[6].u_ingress.u_i1_beat.q[144]$_DFF_P_/D
  hold/func/FF    0.006145 ns, g_port[5].u_ingress.u_i1_beat.q[90]$_DFF_P_/QN to g_port[5].u_ingress.g_fifo[7].u_entry.q[119]$_DFF_P_/D
  setup/shift/SS  0.22404 ns, u_apb.acc_wdata[0]$_DFFE_PP_/QN to u_regs.first_port[2]$_SDFFE_PP0P_/D
  port_skew/func/SS/clk  0.03089 ns (at most 0.0357), g_port[3].u_ingress.i0_tag[14]$_DFF_P_/CLK at 0.2859, mean 0.3167
  drop/VDD  2.5946 %, drop/VSS  2.3691 %

The worst setup in the shift mode moved from +438.8 ps to +224.0 ps. It is
the new crossing from the bridge's held write data into the ``ERR_FIRST``
flops, which the constraints bound by the 700 ps maximum delay of every
``pclk`` to ``clk`` path in both modes.

What sign-off's notes say it left out: the rtl check proves all compare
points but 5 of 76,058 (``u_regs.dropped_q``), which rest on 20,000 random
cycles, as in release 1.2; the DRC deck ran on 141 of the die's 703
windows; LVS traces the GDS's metal to the cells' pins with the SRAMs as
black boxes; the crossings search skips the shift mode; power and drop take
the SRAMs at 2.0 mW and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r17)
     - release 1.3 ECO
   * - setup WNS func SS, TT, FF (ps)
     - +14.3, +90.8, +126.0
     - +12.6, +91.1, +126.9
   * - setup WNS shift SS, TT, FF (ps)
     - +438.8, +519.7, +562.1
     - +224.0, +363.1, +438.9
   * - hold WNS func and shift, SS, TT, FF (ps)
     - +15.1, +9.7, +6.1
     - +15.1, +9.7, +6.1
   * - logic power at TT (mW)
     - 64.3
     - 64.0
   * - total power with the SRAMs (mW)
     - 159.2
     - 158.8
   * - port register skew at SS (ps, bar 35.7)
     - 32.6
     - 30.9
   * - static drop VDD, VSS (%)
     - 2.60, 2.38
     - 2.59, 2.37
   * - placed cells, cell area (um2)
     - 98,535, 16,582
     - 98,942, 16,615
   * - wire length (m), vias
     - 1.610, 1,439,368
     - 1.618, 1,446,316
   * - simulation time of the twelve bench runs (s)
     - 2.36
     - 2.80
   * - control mutants caught
     - 18 of 20
     - 19 of 20

The bench's twelve runs took 2.36 s of simulation in the release 1.2 record
run and 2.80 s in this one, both on a loaded machine, under the 40 s limit.
On a quiet machine they took 1.67 s before the ``ERR_FIRST`` tests and 1.79 s
after.

Release 1.2 configuration
-------------------------

The whole run of ``signoff/rcu.toml`` with ``--record`` on the rebuilt
release 1.2 layout started after the ECO run and was stopped after 3
minutes, with the lock, size, structure, placement, design, grid and
crossings checks passed, to give the machine to the release run of release
1.3 (record r22). That layout is
the one of records r17 and r18, final DEF MD5
d829e29bebeabec9855ee719de147247 in this build and in the fresh clones of
commits e1c0afe and 683ca36. Its configuration changed only in form (the
shared sections moved to ``signoff/rcu.common.toml``), and its bench gained
the duplicate sequence of record r19, on which its lock, design, bench,
mutants and coverage checks passed in CI (fresh clone of e1c0afe). Its
gatesim check with the new bench, and every other check of this run, were
not repeated for release 1.3, and its rows of ``runs/signoff.csv`` are those
of record r17.
