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

The release 1.1 layout is trial E, rebuilt in the project at 5 threads.
