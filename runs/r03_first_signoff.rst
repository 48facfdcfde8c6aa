First routed layout and first whole sign-off run
================================================

The flow of commit 40dcac1 took the RTL of commit 2ab6829 through the clock
tree, routing, an ECO stage on extracted wires, fill and the GDS merge. The
sign-off command then ran whole on that layout (both modes, SS, TT and FF).

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 77,832
   * - placed cells (taps and fill excluded), utilization
     - 99,069, 59.2%
   * - hold buffers
     - 3,988 (18,972 in the first tree)
   * - router violations, antenna faults
     - 0, 0
   * - global-route edges over capacity
     - 4, each one track, with free tracks beside them
   * - setup WNS at SS, hold WNS at FF (flow's extraction)
     - +5.6 ps, +3.3 ps

The tightest global-route spot was the east end of the SRAM row (119% of
what detailed routing can fill before repair), and the west strip was clear.
The hold buffers fell once the chains were re-stitched in clock-tree order and
hold repair padded only the endpoints that missed.

Sign-off
--------

The run gave SIGNOFF FAIL with 24 checks passed. Setup, hold, gating and
pulse width met in every mode and corner (``slack`` 42 of 42), as did
``clocks``, ``electrical`` limits but one, ``sdc``, ``constrained``,
``exceptions``, ``equiv``, ``rtl``, ``gatesim``, ``coverage``, ``mutants``,
``drc``, ``lvs`` and ``routing``.

::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.954 % (at most 3), 27.7 mV at sram_clock_g_bank_1_u_bank_u_sram_buffer
        fail drop/VSS: 3.8994 % (at most 3), 27.3 mV at clkbuf_7_3__f_clk
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 22 ports meet logic with no buffer or pad between
  FAIL  structure    6 of 7 items passed   (26 unread APB bits not listed)
  FAIL  crossings    1 of 2 items passed   (no [[crossing]] entries yet)
  figures: power_mw=164.3 setup_slack_ns=0.010382 hold_slack_ns=0.005233

Diagnosis and fixes
-------------------

- The drop estimate of the grid assumed 72 mW spread evenly. Sign-off
  measured 164 mW, 95 mW of it in the SRAM row. With the per-instance power
  the estimate read 30.3 and 29.3 mV, close to sign-off's figures. Making
  each layer ideal in turn showed two thirds of the drop in the M6 and M7
  mesh, where current enters a feed point through one strap, and most of the
  rest in M5. The grid now has paired M7 straps, M6 at 50/7 um and wider M5
  pairs, which the estimate puts at 18.5 and 17.7 mV at track shares of
  17.8, 19.7 and 28.0%.
- The APB inputs had no port buffer because no hold buffer landed on them.
  The flow now buffers every switching port after placement.
- The unread APB bits (byte offset, upper strobes, upper write data) were
  listed with their reason, and the bridge's crossings were listed by scheme.

The run took 94 minutes with four jobs, most of it in DRC.
