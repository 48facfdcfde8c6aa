Release 1.6 layout: the hold registers of the APB bridge
=========================================================

Release 1.6 closes the bridge's hold registers at the edge that samples a
setup phase, through one new flop, so the block is implemented again from
synthesis on the frozen outline with release 1.5's floorplan, pins and spare
pattern. The runs were made at five layout threads in the project's build,
on commits c0e05f1 to 35b0a43, from synthesis or from the stage that
changed. Figures of the flow's stages come from their own reports, with the
closing stage and the flow check timed on the kit's extraction.

Synthesis gave 76,614 cells (release 1.5: 76,700).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - what changed
     - result
   * - 1
     - new RTL, every stage from synthesis (c0e05f1)
     - routed in 17 minutes: closing +11.2 ps setup, +6.1 ps FF hold,
       SLVT 8.6%, 100,654 placed cells, router DRC 0. Sign-off's slack,
       electrical and power checks alone passed (42, 13 and 4 items), with
       64.8 mW of logic power in the power check's instance table. The flow
       check read the port registers at SS from -31.5 to +36.7 ps around
       the mean, over the 35.7 ps bar
   * - 2
     - closing: the buffer above each clock leaf with a port register more
       than 30 ps late is sized up one step, before the power recovery
     - the recovery was taken back at both guards, because
       ``u_arbiter.g_bank[0].pointer[2]`` ended at 10.4 ps against its
       12 ps margin: closing +21.8 ps setup, SLVT 15.2%, cell area
       17,150 um2. Not kept
   * - 3
     - the same step after the recovery (35b0a43)
     - recovery kept with the 20 ps guard; closing +11.6 ps setup, +6.2 ps
       FF hold, SLVT 8.6%, utilization 58.8%, 100,654 placed cells with the
       1,290 spares, router DRC 0, wiring faults 0. Final DEF MD5
       734c4ec9f049fd1345b3b8707a252846

Run 3 is the layout of release 1.6.

Port register clocks
--------------------

In run 1 the late port registers were input tag registers of the ingress
units, on leaves 446, 434 and 439. At the tree stage those leaves sat
within 2 ps of the mean. After routing, the leaves under the two BUFx6f
buffers above them (``clkbuf_leaf_195_clk`` with nine leaves and
``clkbuf_leaf_196_clk`` with seven) took the clock at their inputs about
25 ps later than the neighbouring leaves 443 and 445. Sizing both up to
BUFx12f in a timing session on run 1's extraction moved the latest port
register to +32.1 ps and cost 0.2 ps of setup, so the closing stage now does
this wherever a port register is more than 30 ps late, and routes the
changed cells in its passes.

::

  buffer                       from                   to                      late_ps
  clkbuf_leaf_195_clk          BUFx6f_ASAP7_75t_SL    BUFx12f_ASAP7_75t_SL      +37.7
  clkbuf_leaf_196_clk          BUFx6f_ASAP7_75t_SL    BUFx12f_ASAP7_75t_SL      +36.7
  clkbuf_leaf_194_clk          BUFx4f_ASAP7_75t_SL    BUFx6f_ASAP7_75t_SL       +31.7

.. list-table::
   :header-rows: 1

   * - flow check at SS
     - run 1
     - run 3
   * - port registers, earliest and latest against the mean
     - -31.5 ps, +36.7 ps
     - -31.4 ps, +32.5 ps
   * - port registers more than 30 ps from the mean
     - 35
     - 19
   * - setup, hold at SS; setup, hold at FF
     - +11.17, +10.57, +149.96, +6.14 ps
     - +11.55, +10.88, +149.94, +6.17 ps

The final stage's own report reads setup -23.6 ps on its own extraction,
which the closing stage does not use, as in release 1.5. Global routing
ended with 73 tracks of overflow on 73 gcell edges and no edge short of
tracks (release 1.5: 35), and detailed routing with no DRC marker.

Not run
-------

Sign-off's clocks check was not run on run 1, because it waits for the
exceptions audit, which takes over two hours; the flow check's figures
above stand in for it until the sign-off run. No trial of the placed-cell
count was made: without the spares it rose from 99,051 to 99,364.
