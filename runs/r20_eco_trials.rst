Functional ECO of release 1.3: trials on the release 1.2 layout
===============================================================

The ECO brings the register ``ERR_FIRST`` into the release 1.2 layout (final
DEF MD5 d829e29bebeabec9855ee719de147247) without moving a start cell. The
method and the bounds are in the *Ulundi-RCU plan*, section Functional ECO of
release 1.3. This record keeps the trials that decided them. Each ran the ECO
stages on the same start database with 5 layout threads, and the setup and
hold figures below are the flow's own timer at SS and FF. The figures of
trials A to C are on the flow's extraction, which read the released layout
at -30.1 ps (its own final report), and those of trial D on the kit's
extraction, which the closing stage of the release read at +12.5 ps.

Finding the changed registers
-----------------------------

A first compare of the two synthesized netlists by structure, with buffers
and inverter pairs walked through, found 11,657 of 25,839 ends changed,
from ``in_credit`` to the crossbar. Synthesis restructures the whole netlist
on a change of one unit, so structure says nothing here. The compare then
went to simulation of both netlists on the same random words at every
register output and port. On 1,024 words it found 15 ends and missed the
bridge's error flop, whose input differs only when the 10-bit address is
0x006, once in 1,024 draws. On 65,536 words it finds 16, which is the set
the RTL change implies:

.. list-table::
   :header-rows: 1

   * - ends
     - why
   * - 7 new flops (``u_regs.first_valid``, ``first_kind[2:0]``, ``first_port[2:0]``)
     - the register itself
   * - ``u_regs.control_q`` bits 0, 4, 5, 6, 8, 9, 10
     - the read mux's new word
   * - ``u_regs.in_control_q``
     - its range now includes 0x018
   * - ``u_apb.err_q``
     - 0x018 no longer ends with PSLVERR

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells added
     - setup SS (ps)
     - hold FF (ps)
     - worst end
   * - A
     - cones wired to the start nets directly, priority logic of the first
       patch (port found after the kind), nearest leaf tap
     - 292
     - -149.8
     - +7.3
     - ``u_regs.first_port[0]``
   * - B
     - RTL of the patch restructured: the lowest port of each beat kind is
       found beside the kind (same function)
     - 292
     - -74.5
     - +7.2
     - ``u_regs.slot_word_q[6]``
   * - C
     - every start net feeds the new gates through a buffer of its own
       beside its driver (121 buffers)
     - 413
     - -30.2
     - +7.5
     - ``u_regs.first_kind[0]`` (the released worst, -30.1, next)
   * - D
     - repair stage on the kit's extraction, start cells don't-touch
       (11 buffers, 1 hold buffer, 3 new cells resized)
     - 425
     - +11.3
     - +6.1
     - at the repair's margins

In trial A the new flops hung on a leaf 29 ps earlier than the registers that
feed them, and the path from ``credit_q[5]``, which stands 125 um south of
the register unit, ran through eleven gates of the serial priority logic:

::

    u_regs.credit_q[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   454.5
    eco13_197/Y (INVx1_ASAP7_75t_L)                          545.6
    ...
    u_regs.first_port[0]$_SDFFE_PP0P_/D                     1100.0
    slack (VIOLATED)                                         -149.8

Finding the port of each beat kind beside the kind took the new paths out of
the worst list. Trial B then showed the cost of the new loads on start nets:
the bridge's address flop ``acc_addr[2]`` gained cone gates on its output
net, whose slew rose to 157 ps, and the read-mux paths behind it lost 75 ps:

::

    u_apb.acc_addr[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)  11  12.2  156.8  129.9  479.3
    ...
    u_regs.slot_word_q[6]$_DFF_P_/D                                           1048.6
    slack (VIOLATED)                                                           -74.5

With isolation buffers (trial C) every start path is back at its released
slack to within a picosecond, and only the new ``first_kind[0]`` sits at the
released worst. On the kit's extraction, trial C read -5.8 ps at
``first_kind[0]`` and five more ends under the 11 ps margin (I1 ends of
``g_port[4]`` and ``g_port[5]``, 9.8 ps at worst), against +12.5 ps for the
released layout on the same extraction. The repair of trial D sized three new cells and added
11 buffers and 1 hold buffer, and no start cell changed size. The flow check
on the kit's extraction (``make eco-flow-check``, FLOW CHECK PASS) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - trial D
   * - setup SS (ps)
     - +12.47
     - +11.28
   * - hold SS (ps)
     - +15.17
     - +15.17
   * - setup FF (ps)
     - +124.83
     - +125.71
   * - hold FF (ps)
     - +6.13
     - +6.13
   * - router markers
     - 0
     - 0

Results of trial D
------------------

* Sign-off ``frozen`` (``--only``): ports, pins, pin order and outline
  unchanged; placement with 18 removed gates and clock tree with 7 added
  flops, both under ``except``. Figures: ``cells_added`` 425,
  ``cells_removed`` 18, ``cells_resized`` 0, ``cells_moved`` 0,
  ``nets_rerouted`` 782. The fill is taken out and put back, which the check
  does not count.
* Sign-off ``structure``, ``crossings`` (with the new qualified crossing into
  the ``ERR_FIRST`` flops) and ``frozen`` passed; ``slack`` passed 42 of 42
  items and ``electrical`` 13 of 13 in a run of those checks alone, which
  was stopped in the ``clocks`` audit; the whole run is record r21.
* ``make eco-equiv``: EQUIVALENT, the ECO netlist against the patched RTL,
  scan enable held low.
* ``make eco-scan-check``: SCAN SHIFT PASS, 17 chains, chain 14 1,518 flops
  (7 more), 1,774 shift cycles.
* ``make eco-arrivals``: 24,262 registers in both layouts and the 7 new
  ones. At SS the median arrival moves by +0.1 ps and the largest by +7.1 ps
  (``g_port[2].u_ingress.data_pointer[2]``); the port registers ``i0_tag``
  of ports 6 and 7 move by up to +5.0 ps, since the router rerouted five leaf
  nets of the tree (``clknet_leaf_16_clk``, ``clknet_leaf_84_clk``,
  ``clknet_leaf_86_clk`` and two gated leaves). The port registers' spread
  on the flow's timer went from -32.5/+12.5 ps to -30.8/+13.4 ps around the
  mean at SS.
* The ECO stages take 4.1 minutes through detailed routing and 5.4 with the
  GDS, against about 15 minutes for a rebuild of the release layout.

A change of ``tools/impl.mk`` during this work moved the content hash of
the release's synthesis, so that make began to rebuild the release layout
from synthesis. The run was stopped in placement and the file restored; the
five stages that had run again were rebuilt from the restored file, and the
later stamps and the final DEF were untouched. The ECO's own equivalence job
lives in ``tools/eco.mk`` since then, outside the release's hashes.

Checks seen to fail
-------------------

* ``make eco-proof`` runs its bad case first, a copy whose clear drops an
  event of its own edge, and that proof fails at step 6.
* The abstract compare of ``make eco-views-check`` failed on a copy of the
  ECO abstract with one pin rectangle moved by 0.144 um (``cmp``: differ at
  line 209, exit 1).
* ``make eco-flow-check`` failed on the first build of trial D, whose repair
  stage had left the 16 SRAMs PLACED instead of FIXED (``FAIL macro
  g_bank[1].u_bank.u_sram is not fixed``). The stage now restores each start
  cell's own status.
* ``make eco-four-state`` failed when the simulator ran from the project's
  root and took the released bench include with the patched model. The runs
  now start inside the patched copy.

What went unchecked
-------------------

* The other nets' wiring was not held. Their count is bounded instead, and
  the router rerouted 782 nets against 582 whose pins changed.
* The isolation buffers sit on the driver's spot before legalization, so a
  few landed some microns away. Their cost is inside the figures above.
* The simulation compare takes ends whose words agree as unchanged. An end
  whose function changed on fewer than about one word in 65,536 would be
  missed; the equivalence of the ECO netlist against the patched RTL would
  then fail, and it passes.
