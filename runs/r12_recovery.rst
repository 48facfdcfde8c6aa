Cell recovery at the cause
==========================

The breakdown of release 1.0 (record r11) shows that the placed cells over
the first plan are buffers: 16,094 from the setup repairs (13,263 of them
placed by timing-driven placement with ideal clocks), 3,942 hold buffers and
2,252 port buffers. Every trial below ran the whole flow from the frozen
netlist and was judged at the clock tree and global route, and then after
the ECO stage. Figures are the flow's own (SS setup, FF hold, placed cells
without taps, fill and SRAMs).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock tree: setup, cells
     - global route: setup, cells
     - after ECO: setup, hold, cells, hold buffers
     - outcome
   * - release 1.0
     - none
     - -14.4 ps, 100,483
     - -45.6 ps, 103,164
     - +4.8, +13.2, 104,094, 3,942
     - reference
   * - A
     - placement keeps none of its own buffers
     - -57.9 ps, 98,853
     - not run
     - not run
     - rejected: the repair after placement put back all but 800, and the
       tree stage lost 43 ps
   * - B
     - delay cells as input port buffers, buffer removal allowed in the
       setup repairs after the tree
     - +7.3 ps, 98,114
     - -5.4 ps, 99,161
     - +20.5, +14.0, 100,187, 2,701
     - kept
   * - C
     - B, with the smaller SLVT clock buffers (x4f, x6f) allowed
     - +2.1 ps, 97,250
     - -34.7 ps, 98,808
     - +20.2, +14.1, 100,258, 2,764
     - rejected: no fewer cells after the ECO and a worse global route
   * - D
     - B, with no output port buffers
     - +2.2 ps, 95,978
     - -8.4 ps, 98,135
     - +20.8, +14.1, 99,114, 4,003
     - rejected: the outputs took 1,300 hold buffers in their place
   * - E
     - B, with delay cells as output port buffers too
     - -45.8 ps, 95,599
     - -35.5 ps, 96,612
     - +0.4, +14.1, 97,894, 2,240
     - kept: the layout of release 1.1
   * - F
     - E, with placement keeping none of its own buffers
     - -35.0 ps, 96,628
     - -44.2 ps, 98,189
     - -6.7, +14.1, 99,150, 2,319
     - rejected: more cells and a setup miss

   * - G
     - E, with the x4f and x6f SLVT clock buffers allowed, for power
     - -37.0 ps, 97,034
     - -39.8 ps, 97,519
     - +7.4, +14.1, 98,581, 2,039
     - not in release 1.1: see Power below

Two further tries did not reach a layout. Synthesis with the platform's
smallest cells (the ``xp`` drives) allowed gave 85,078 cells and missed the
clock by 890 ps in its own estimate. A power recovery pass of the setup
repair on the routed release 1.0 was taken back by the repair itself, since
every change cost slack.

Cause and fix
-------------

The ports on a budget have a minimum delay of 0 from the mean clock
arrival, so each path between pin and register has to cover 22 to 53 ps of
hold at FF (the *Ulundi-RCU plan*, section Clock tree and hold). The port
buffer gave 15 to 20 ps of it, and the hold repair added one or two hold
buffers on nearly every such path. The port buffers of ``in_*``, ``desc_*``,
``drain_*`` (outputs), ``release_*`` and ``apb_*`` are now the delay cell
HB4xp67 (about 30 ps at FF), so most of these paths need no hold buffer.
``drain_req_*`` inputs, with the tightest budget, and the scan ports keep
plain buffers. The hold buffers fell from 3,942 to 2,240.

The setup repairs after the clock tree ran with buffer removal turned off,
so buffers placed on the ideal-clock estimate stayed even where the
propagated clock made them useless. With removal allowed, the tree and
global-route stages end with 1,700 to 2,500 fewer cells than before, and in
trial B with more setup slack as well.

Trial E places 97,894 cells, 6,200 fewer than release 1.0, and stays above
the 95,000 that the recovery aimed at. The cells left over the plan are the
buffers of timing-driven placement (trials A and F show that the repair puts
them back once they are taken out, since they carry the write broadcast and
the I3 loop at 1.4 GHz) and the remaining hold buffers on the FIFO entries
below the gated subtrees.

The release 1.1 layout is trial E, rebuilt in the project at 5 threads,
with its final DEF equal to the trial's. Its first whole sign-off run failed
the electrical check on one port: the buffer removal had taken out the
buffer of ``scan_out[8]``, so the port shared its net with the logic after
the last flop of chain 8. A scripted step of the ECO stage now puts a
buffer back on any such port, next to its pin, moving only the new cell,
and the flow check fails a port that meets logic without a repeater. The
check failed on the layout before the fix and passes after it (97,895
placed cells, setup and hold unchanged in the flow).

Power
-----

Sign-off's power of the workload at TT puts the logic of release 1.1 at
72.9 mW, 0.7 mW under release 1.0: the repair and hold buffers save 1.0 mW,
and the delay cells and the moved flops take back 0.3 mW (record r13 and
``scripts/breakdown.tcl``). The clock tree (17.8 mW) and the flops
(26.3 mW) are 60% of the logic power, and neither changed.

Trial G lets the tree builder use the x4f and x6f SLVT buffers as well. Its
tree has 2,974 buffers and an insertion delay of 328 to 359 ps at SS
(291 to 327 ps in E). With parasitics of the project's own extraction and
sign-off's activity of release 1.1, the script gives trial G 69.9 mW of
logic against 73.8 mW for E by the same method, 13.4 mW in the tree against
18.0. A sign-off run of the slack and
electrical checks alone on trial G (``--only slack,electrical``) passed
both, with setup +13.6 ps at SS and hold +3.7 ps at FF, both better than
release 1.1. Trial G came after the record run of release 1.1 had started
and was not signed off whole, so it is not in the release. It is the first
change for the next one, where the power, drop and clock checks must
confirm it.
