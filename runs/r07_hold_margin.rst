FF hold at sign-off after the SLVT tree
=======================================

The whole sign-off run on the SLVT-tree layout of commit 6cc7bbe was
stopped after 29 minutes, once its slack check had failed. Until then 15
checks had passed (lock, size, placement, design, structure, grid,
crossings, equiv, lvs, coverage, macros, parasitics, electrical, corners,
bench, rtl and power). The timing audits, drc, routing, ir, gatesim and
mutants had not reported.

::

  FAIL  slack        40 of 42 items passed, 1203 s
        fail hold/func/FF: -0.002231 ns (at least 0),
          g_port[3].u_ingress.i1_slot[3]$_DFF_P_/QN to
          g_port[3].u_ingress.g_fifo[1].u_entry.q[27]$_DFF_P_/D;
          3 of 50830 endpoints miss, by 0.002698 ns in all
        fail hold/shift/FF: the same three endpoints

Diagnosis
---------

The flow's own extraction gave this path +10.2 ps after the ECO stage, which
keeps 8 ps of hold. The endpoint is a FIFO entry below its clock gate, whose
subtree has four buffer levels, so it is clocked about 50 ps after the
ungated ``i1_slot`` register at FF. We timed the same path in the flow's
timer three ways:

.. list-table::
   :header-rows: 1

   * - parasitics
     - capture clock at the flop (ps)
     - slack (ps)
   * - the flow's extraction, project rules
     - 237.9
     - +10.2
   * - the flow's extraction, the kit's rules
     - 238.0
     - +10.2
   * - sign-off's SPEF of the same layout
     - 248.0
     - -2.2

So the timers agree, and the gap lies in the extractors. Total resistance
and capacitance of the subtree nets agree within 2%, but sign-off's network
has fewer, longer segments (25 resistors against 57 on
``clknet_2_1_0__026434_``), and each buffer of the gated subtree reads 3 to
4 ps slower. The SLVT buffers make the wires a larger part of each stage,
which is why the gap grew from the 5 ps seen on the LVT tree.

Fix
---

The ECO stage now keeps 14 ps of FF hold, above the largest gap seen
(12.4 ps). For the diagnosis only, an OpenROAD session read the routed DEF,
extracted it with the kit's rules and the cut resistances that sign-off
uses, and timed FF hold in func. That session is not part of the flow or of
its checks. On the 6cc7bbe layout it
reproduced sign-off exactly (-2.23 ps, 2.70 ps in all). On the new layout
of commit fba6848 it gives:

.. list-table::
   :header-rows: 1

   * - figure
     - 6cc7bbe (8 ps)
     - fba6848 (14 ps)
   * - flow FF hold after the ECO
     - 8.0 ps
     - 13.2 ps
   * - FF hold, func, DEF extracted as sign-off does
     - -2.23 ps (3 endpoints)
     - +4.68 ps
   * - flow SS setup after the ECO
     - 4.7 ps
     - 4.8 ps
   * - hold buffers
     - 3,362
     - 3,942
   * - placed cells
     - 103,578
     - 104,094

The whole sign-off run on fba6848 is recorded in the runs table.
