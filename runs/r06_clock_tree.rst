SLVT clock tree
===============

The layout of commit 1d53836 left the flow's own extraction 6.2 ps short of
setup at SS on the I3 loop, where sign-off met it. We rebuilt the block from
synthesis at commit 5128860 (the constraints of commit 925ef76, LVT tree) and
then at commit 6cc7bbe, whose only change is a tree of SLVT buffers. Both
flows ran with eight threads.

Cause
-----

The worst paths start at the drain's reservation copies or at a port's older
replay entry and end in another port's FIFO pointers. The earlier record read
the launch clock at 454 ps and the capture clock at 386 ps as skew. Reported
with the whole clock path, the two registers reach 454 and 449 ps late, and
389 and 448 ps early. They are balanced, and the gap is the 5% derate acting
in opposite directions on the 350 ps of tree below the level-1 buffer where
the two branches part. The common part earns 12 ps of pessimism removal, so
the loop pays about 23 ps for the depth of the tree.

::

  clkbuf_10_8__f_clk/Y  ...  452.17 ^ clkbuf_leaf_114_clk/Y
                             454.07 ^ u_drain.res_mask_port[28]$_SDFF_PP0_/CLK
  ...
                            1100.38 ^ g_port[5].u_ingress.data_pointer[5]$_SDFFE_PP0P_/CLK
                  12.28     1092.66   clock reconvergence pessimism
                             -6.22    slack (VIOLATED)

The LVT tree was 14 levels deep, with 400 to 427 ps of insertion at
placement. Shortening the tree shortens the derated part, so the tree was
rebuilt of SLVT buffers with the same cluster size, diameter and skew target.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - 1d53836 (LVT)
     - 5128860 (LVT, rebuilt)
     - 6cc7bbe (SLVT)
   * - tree insertion at placement, SS
     - 417 to 444 ps
     - 400 to 427 ps
     - 287 to 320 ps
   * - tree levels, clock buffers
     - 14, 2,505
     - 14, 3,079
     - 11, 2,642
   * - setup WNS at SS, flow extraction after the ECO
     - -6.2 ps
     - +0.3 ps
     - +4.7 ps
   * - hold WNS at FF, after the ECO
     - 8.1 ps
     - 8.0 ps
     - 8.0 ps
   * - global route overflow (edges)
     - not recorded
     - 56
     - 54
   * - router violations
     - 0
     - 0
     - 0
   * - placed cells (no taps or fill)
     - 106,484
     - 105,466
     - 103,578
   * - hold buffers (on input paths)
     - 6,246 (1,817)
     - 3,704 (1,926)
     - 3,362 (1,899)
   * - SLVT share
     - 15.1%
     - 17.2%
     - 18.1%

The rebuild at the current constraints already met setup by 0.3 ps, which
leaves nothing for the gap of about 5 ps between the flow's extraction and
sign-off's. The SLVT tree gives 4.7 ps.

Three worst setup paths at SS and hold paths at FF after the ECO stage, from
the flow's extraction:

.. list-table::
   :header-rows: 1

   * - layout
     - check
     - start
     - end
     - slack (ps)
   * - 1d53836
     - setup
     - ``u_drain.res_mask_port[28]``
     - ``g_port[5].u_ingress.data_pointer[5]``
     - -6.2
   * - 1d53836
     - setup
     - ``g_port[6].u_ingress.replay_bank_older[8]``
     - ``g_port[2].u_ingress.head_bank_0[15]``
     - -4.1
   * - 1d53836
     - setup
     - ``u_drain.res_mask_port[28]``
     - ``g_port[5].u_ingress.head_bank_0[6]``
     - -3.9
   * - 6cc7bbe
     - setup
     - ``g_port[2].u_ingress.replay_bank_older[3]``
     - ``g_port[3].u_ingress.occupancy[1]``
     - +4.7
   * - 6cc7bbe
     - setup
     - ``g_port[2].u_ingress.replay_bank_older[3]``
     - ``g_port[3].u_ingress.head_bank_0[12]``
     - +4.9
   * - 6cc7bbe
     - setup
     - ``g_port[6].u_ingress.replay_bank_older[6]``
     - ``g_port[2].u_ingress.data_pointer[7]``
     - +6.4
   * - 5128860
     - hold
     - ``g_port[7].u_ingress.u_replay_1.q[124]``
     - ``g_port[7].u_ingress.u_write_out.q[124]``
     - +8.0
   * - 5128860
     - hold
     - ``g_port[5].u_ingress.g_fifo[7].u_entry.q[38]``
     - ``g_port[5].u_ingress.u_replay_1.q[22]``
     - +8.0
   * - 5128860
     - hold
     - ``g_port[0].u_ingress.u_replay_0.q[67]``
     - ``g_port[0].u_ingress.u_write_out.q[67]``
     - +8.1
   * - 6cc7bbe
     - hold
     - ``g_port[2].u_ingress.u_replay_0.q[123]``
     - ``g_port[2].u_ingress.u_write_out.q[123]``
     - +8.0
   * - 6cc7bbe
     - hold
     - ``g_port[3].u_ingress.i1_data[73]``
     - ``g_port[3].u_ingress.g_fifo[6].u_entry.q[102]``
     - +8.1
   * - 6cc7bbe
     - hold
     - ``g_port[2].u_ingress.u_replay_0.q[41]``
     - ``g_port[2].u_ingress.u_write_out.q[41]``
     - +8.1

Hold paths of the 1d53836 layout were not kept. The hold figures sit at the
ECO's 8 ps margin, so they show where the repair stopped, not a risk.

Before the ECO stage the SLVT layout was further from closure (setup
-22.4 ps, TNS -2,017 ps after detailed routing, against -3.9 ps and -29 ps
with the LVT tree), because a few reservation copies were left on late
leaves. The ECO stage closed it in its first rounds. The pending row for the
flow's setup slack was dropped, and CI's flow check passes at +4.67 ps.
