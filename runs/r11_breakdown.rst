Cells and power of release 1.0
==============================

Release 1.0 is the layout of commit fba6848 (final DEF md5
34abb558ec07e41a9f45b2bcd1c3d129), which signed off in record r09. It places
104,094 cells without taps, fill and SRAMs, against the plan's 85,000, and
draws 168.5 mW on the workload at TT, of which the SRAMs take 94.9 mW. The
next release aims at 95,000 placed cells and 66 mW of logic with every
timing target kept. This record takes the release apart to show where the
cells and the power go. Nothing in the layout was changed.

How it was measured
-------------------

``scripts/breakdown.tcl`` reads the final DEF, sign-off's TT parasitics and
the workload activity that sign-off computed the power with (a density and
duty per pin, 452,264 pins, none left out). It classes every cell by the name
that the flow's step gave it, traces each cell forward and backward to the
registers, SRAM pins and ports that it serves, and writes the power of each
instance. ``scripts/breakdown.py`` counts the cells of each stage layout by
the same classes. The figures below came from::

  BREAKDOWN_DEF=$RELEASE/rcu/final/rcu.def \
  BREAKDOWN_SPEF=$SIGNOFF/parasitics/TT.spef \
  BREAKDOWN_ACTIVITY=$SIGNOFF/activity/activity.tcl \
  BREAKDOWN_MACRO_LIB=$SIGNOFF/power/macro0.lib \
  BREAKDOWN_OUT=build/breakdown FLOW_HOME=/opt/orfs/flow TECH_DIR=build/tech \
  openroad -no_splash -no_init -threads 4 -exit scripts/breakdown.tcl

  python3 scripts/breakdown.py stages $RELEASE/rcu
  python3 scripts/breakdown.py pivot build/breakdown/instances.tsv net_group region 'repair_(rebuffer|load_slew)'
  python3 scripts/breakdown.py pivot build/breakdown/instances.tsv kind flavour '.*'
  python3 scripts/breakdown.py repairs $RELEASE/rcu build/breakdown/instances.tsv
  python3 scripts/breakdown.py clocks build/breakdown/instances.tsv $SIGNOFF/activity/activity.tcl

``$RELEASE`` is the release run's build folder and ``$SIGNOFF`` sign-off's
work folder of the block. The script ran in 7 minutes with 3.3 GB.

The total agrees with sign-off to the microwatt: 136.495 mW from the cells
and SRAMs, to which sign-off adds 2.0 mW per SRAM (the limits file's macro
figure), giving 168.495 mW. The groups agree exactly as well (clock
18.311 mW, sequential 26.040 mW, combinational 29.261 mW). Sign-off reads a
copy of the SRAM Liberty whose read arc is combinational. With the
platform's own SRAM Liberty the same script gives 0.349 mW less at the SRAM
outputs and 0.165 mW less internal power in the 4,697 cells behind them,
so 73.447 mW of logic (0.2% low), and nothing else moves.

Note that sign-off's 2.5 mW of leakage includes 2.06 mW of the SRAMs. The
logic leaks 0.49 mW.

Cells by stage and repair
-------------------------

Counts of the stage layouts by name class. ``logic`` and ``flop`` are
synthesized cells, ``rebuffer``, ``load_slew`` and ``remap`` are the
repairs' own names.

.. list-table::
   :header-rows: 1

   * - class
     - floorplan
     - place
     - detail_place
     - cts
     - route_global
     - eco, final
   * - logic (synthesized)
     - 53,338
     - 52,496
     - 51,269
     - 50,549
     - 50,549
     - 50,549
   * - flops
     - 24,246
     - 24,246
     - 24,246
     - 24,246
     - 24,246
     - 24,246
   * - clock gates
     - 177
     - 177
     - 177
     - 177
     - 177
     - 177
   * - rebuffer
     - 0
     - 13,263
     - 12,958
     - 14,268
     - 16,094
     - 16,094
   * - load_slew
     - 0
     - 0
     - 425
     - 949
     - 1,018
     - 1,018
   * - remap (rebuilt logic)
     - 0
     - 0
     - 1,860
     - 3,151
     - 3,151
     - 3,151
   * - port buffers
     - 0
     - 0
     - 2,286
     - 2,252
     - 2,252
     - 2,252
   * - clock tree and SRAM taps
     - 0
     - 0
     - 0
     - 2,665
     - 2,665
     - 2,665
   * - hold
     - 0
     - 0
     - 0
     - 2,226
     - 3,012
     - 3,942
   * - placed cells
     - 77,761
     - 90,182
     - 93,221
     - 100,483
     - 103,164
     - 104,094

The route_detail layout has the same cells as route_global.

Which step placed the buffers of the final layout, from the stage at which
each name first appears and the repair summaries of the stage logs:

.. list-table::
   :header-rows: 1

   * - step
     - in the log
     - in the final layout
   * - timing-driven global placement (its own repair_design, ideal clocks)
     - +1,384 um2 (+8.1%), 842 synthesized buffers removed
     - 10,038 rebuffer of 13,263
   * - detail_place, buffer_ports
     - 1,194 in, 1,092 out, 34 behind tie cells
     - 1,177 in, 1,075 out
   * - detail_place, repair_design (232 slew, 24 capacitance, 375 nets near a
       limit, 2 nets ahead of set or reset pins)
     - 690 buffers in 570 nets
     - 391 load_slew and part of the rebuffer below
   * - detail_place, repair_timing (setup, margin 0)
     - 3,270 inserted, 3,748 removed, 1,277 cones rebuilt
     - 2,299 rebuffer, 1,053 remap
   * - cts, repair_design (280 slew, 69 capacitance, 117 near a limit,
       2 ahead of set or reset)
     - 557 buffers in 394 nets
     - 558 load_slew
   * - cts, repair_timing (setup, margin 0)
     - 1,176 inserted, 251 cones rebuilt
     - 1,931 rebuffer, 2,098 remap
   * - route_global, repair_design (no slew or capacitance violation, 104
       near a limit, 3 ahead of set or reset)
     - 69 buffers in 69 nets
     - 69 load_slew
   * - route_global, repair_timing (setup, margin 0)
     - 1,826 inserted
     - 1,826 rebuffer
   * - eco, repair_routed_timing (setup margin 20 ps)
     - round 1 sized 400 cells and inserted none, round 2 (61) undone
     - 0
   * - hold at cts, route_global, eco
     - 56 + 2,170, 786, 930
     - 3,942

The new names at cts (1,931 rebuffer) exceed the 1,176 that its setup repair
logged. We could not split the remainder between repair_design and the scan
restitch from the logs. The "nets ahead of set or reset pins" are the only
buffering against crosstalk that no limit asks for: at most 7 nets in all,
a few buffers. Fanout never binds, since neither the libraries nor the
constraints set a fanout limit. The binding limits are the libraries'
320 ps transition and the per-pin capacitance limits (92 fF on BUFx2 at SS), and
227 ps at the SRAM inputs. The constraints set none of their own.

The remap cells are logic rebuilt by the setup repair, not buffers. Between
placement and the clock tree the synthesized logic lost 1,947 cells while
3,151 remap cells appeared. Part of that loss is buffers that the setup
repair removed, so the rebuilt logic adds at most about 1,200 cells.

Repair buffers by net group and region
--------------------------------------

Net groups come from the registers that a cell feeds and is fed by. Write
is everything that ends only at the crossbar's bank registers or the SRAM
inputs. Read ends at the drain registers or the row data ports and starts
at the SRAMs or the drain. FIFO ends only at FIFO, replay or write-out
registers. I3 ends at the ports' control registers or the arbiter and
starts at them or the drain's reservations. Port is an unbroken chain of
buffers from a pin. Scan ends only at SI and SE pins.

.. list-table::
   :header-rows: 1

   * - group (rebuffer and load_slew)
     - north
     - south
     - strips
     - channels
     - total
     - own power (mW)
     - with their nets (mW)
   * - write broadcast
     - 3,139
     - 2,127
     - 58
     - 74
     - 5,398
     - 1.33
     - 6.20
   * - I3 loop
     - 867
     - 1,990
     - 0
     - 55
     - 2,912
     - 0.74
     - 1.58
   * - read and drain bus
     - 39
     - 2,205
     - 24
     - 40
     - 2,308
     - 0.50
     - 2.08
   * - FIFO and replay
     - 966
     - 1,098
     - 195
     - 19
     - 2,278
     - 0.73
     - 2.74
   * - other
     - 1,138
     - 693
     - 25
     - 26
     - 1,882
     - 0.22
     - 0.85
   * - port nets (scan_en tree included)
     - 740
     - 701
     - 177
     - 10
     - 1,628
     - 0.34
     - 1.45
   * - scan
     - 268
     - 397
     - 18
     - 23
     - 706
     - 0.08
     - 0.23
   * - total
     - 7,157
     - 9,211
     - 497
     - 247
     - 17,112
     - 3.92
     - 15.13

Own power is the buffer's internal power and leakage and the switching of
its input pin. It is what removing the buffer saves at most, because the
wire that it drives remains. The last column adds the switching of the nets
that the buffers drive.

By the repeater trees they sit in (the tree of buffers and inverters below
one driver, its end pins and the half perimeter of driver and ends):

.. list-table::
   :header-rows: 1

   * - end pins of the tree
     - span under 20 um
     - 20 to 60 um
     - 60 to 150 um
     - over 150 um
   * - 1
     - 12
     - 10
     - 475
     - 474
   * - 2 to 4
     - 261
     - 205
     - 1,028
     - 1,777
   * - 5 to 16
     - 649
     - 678
     - 1,005
     - 229
   * - 17 to 64
     - 141
     - 405
     - 1,000
     - 3,891
   * - over 64
     - 0
     - 101
     - 445
     - 4,326

Of the 10,038 buffers left from placement, 7,269 sit in trees of more than
16 ends.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - clock tree
     - 2,649
     - 9.234
     - 8.243
     - 0.179
     - 17.656
   * - SRAM clock taps
     - 16
     - 0.074
     - 0.278
     - 0.000
     - 0.352
   * - clock gates
     - 177
     - 0.209
     - 0.093
     - 0.001
     - 0.303
   * - flops
     - 24,246
     - 23.045
     - 2.925
     - 0.070
     - 26.040
   * - crossbar select
     - 11,115
     - 0.872
     - 2.109
     - 0.014
     - 2.994
   * - FIFO and replay selects
     - 13,594
     - 1.388
     - 1.629
     - 0.016
     - 3.033
   * - drain read select
     - 4,697
     - 0.650
     - 1.793
     - 0.010
     - 2.453
   * - I3 loop logic
     - 13,534
     - 1.002
     - 1.411
     - 0.063
     - 2.476
   * - remaining logic
     - 10,760
     - 0.212
     - 0.755
     - 0.017
     - 0.984
   * - repair buffers
     - 17,112
     - 2.687
     - 12.330
     - 0.111
     - 15.128
   * - port buffers
     - 2,252
     - 0.417
     - 1.079
     - 0.003
     - 1.499
   * - hold buffers
     - 3,942
     - 0.437
     - 0.254
     - 0.002
     - 0.693
   * - logic
     - 104,094
     - 40.227
     - 32.899
     - 0.486
     - 73.612
   * - SRAMs (cells only)
     - 16
     - 60.472
     - 0.349
     - 2.062
     - 62.883

The logic groups hold the synthesized and the rebuilt (remap) cells.
Switching is counted at the driver of each net, so the repair buffers carry
the wires of the long nets that they drive.

Clock and flops take 60% of the logic power. 5,421 flops are clocked in
every cycle and draw 11.5 mW of the 26.0 mW: the I0 and I1 data registers
(2,048 flops, 4.66 mW), the descriptor table's base and count (576 flops,
1.01 mW) and the ingress and arbiter control of the I3 loop. The 10,048
FIFO entry flops are gated to 7% of cycles and draw 3.6 mW. Of the tree,
345 buffers run at the full clock rate and draw 7.87 mW, the 2,304 behind
the gates 9.79 mW.

Leakage by flavour:

.. list-table::
   :header-rows: 1

   * - part
     - LVT cells
     - LVT (mW)
     - SLVT cells
     - SLVT (mW)
   * - clock tree, taps and gates
     - 193
     - 0.001
     - 2,649
     - 0.179
   * - repair, hold and port buffers, remap
     - 15,940
     - 0.015
     - 10,517
     - 0.123
   * - synthesized logic and flops
     - 69,304
     - 0.109
     - 5,491
     - 0.059

SLVT is 18% of the cells and 74% of the logic's leakage, but leakage is
0.7% of the logic power, so it is no lever.

Flavour and drive
-----------------

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - area (um2)
     - main cells
   * - repair buffers
     - 17,112 (8,851 LVT, 8,261 SLVT)
     - 1,369
     - INVx1 LVT 2,407, BUFx3 SLVT 1,941, BUFx2 LVT 1,870, INVx1 SLVT
       1,737, INVx2 SLVT 1,398, INVx2 LVT 1,258, BUFx2 SLVT 1,044
   * - hold buffers
     - 3,942 (3,863 LVT, 79 SLVT)
     - 313
     - HB3xp67 1,233, HB2xp67 823, HB1xp67 787, BUFx2 455, HB4xp67 335,
       BUFx4 309
   * - port buffers
     - 2,252 (2,126 LVT, 126 SLVT)
     - 165
     - BUFx2 LVT 2,088
   * - clock tree
     - 2,649 (all SLVT)
     - 725
     - BUFx12f 2,458, BUFx24 163, BUFx16f 28
   * - synthesized logic and remap
     - 53,700 (46,261 LVT, 7,439 SLVT)
     - 6,031
     - INVx1 8,663, OA332x1 7,315, AO32x1 4,614, OA222x2 3,796
   * - flops
     - 24,246 (24,143 LVT, 103 SLVT)
     - 8,838
     - SDFHx1 LVT 24,108

Half of the SLVT cells (8,261 of 18,657) are repair buffers.

What the buffers serve
----------------------

* Write broadcast (5,398). Each write-out bit of a port reaches the 8:1
  muxes of all 16 banks along the north band. The median tree has 4
  repeaters for 17 ends over 200 um, mostly INVx1 pairs and BUFx2 with one
  larger buffer (``_006235_``: INVx1, INVx1, BUFx2, BUFx6f for 17 ends over
  151 um). These are long-wire and load repairs. 3,881 of them came from
  placement, before any path was known to be late.
* Read and drain bus (2,308). Trees of 2 to 4 ends over 60 to 150 um in the
  south band, from the read registers to the lane permutation and the
  output registers at the east edge (``_058846_``: two INVx1 over 55 um).
  These are long wires.
* FIFO and replay (2,278). Mostly the selects of the entry muxes, trees of
  over 64 ends across up to 400 um (``_062130_``: 101 repeaters, 141 ends,
  384 um). High fanout and long wire together.
* I3 loop (2,912). Short trees, a median of 6 ends within 17 um
  (``_033195_``: one BUFx2 SLVT in front of 20 ends in 15 um). These isolate
  the critical pin from side loads on a setup path. A larger driver would do
  in many of them, but the loop has only +4.7 ps at SS in the flow's
  extraction.
* Port nets (1,628). The scan_en tree takes 582 buffers for 24,409 pins.
  Most of the rest are INVx1 pairs behind a port buffer, with one or two
  ends over 110 to 150 um (``_002090_``), because the I0 registers lie up to
  150 um from their pins.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - path
     - hold buffers
     - own power (mW)
   * - input ports to the I0 registers
     - 1,911
     - 0.27
   * - into FIFO, replay and write-out registers
     - 1,653
     - 0.27
   * - I3 loop control
     - 169
     - 0.03
   * - crossbar and SRAM inputs
     - 155
     - 0.03
   * - scan paths (SI)
     - 50
     - 0.00

The logs give the slack that they cover. At cts, 1,239 endpoints missed hold
at FF with -62.0 ps and -32,479 ps in all, and 2,170 buffers brought them to
+3.4 ps. At route_global 786 more were needed, the worst miss -36.4 ps at an
SRAM's ``we_in``. The eco stage found 1,334 endpoints under its 14 ps margin,
the worst at -5.5 ps, and took 930 buffers to reach +14.0 ps. So about a
quarter of the hold buffers serve the eco margin, which covers the gap of up
to 12.4 ps between the flow's extraction and sign-off's. Sign-off then reads
+4.7 ps at FF. The hold slack of each endpoint without its buffers was not
measured.

Opportunities
-------------

Ranked by what they give toward the two targets. The savings are estimates
from this breakdown, not trials.

#. Clock gating of the always-clocked registers. The I0 and I1 data
   registers take a clock in every cycle, while in_valid is high in 56% of
   them. Gating I1 on the I0 valid and the descriptor table on its write
   would save about 1.0 to 1.5 mW in the flops and about as much in the
   full-rate tree leaves behind them, for 16 to 40 clock gates. Gating I0 as
   well gives about 1 mW more, but its enable comes from a port with 320 ps
   of input delay, which is a setup risk. This is an RTL change, so it needs
   this record as its reason. Estimate -2 to -3.5 mW, cells about even.
#. Fewer buffers from placement. Timing-driven placement's own repair added
   13,263 buffers under ideal clocks, and 10,038 are still there, most in
   trees of more than 16 ends. Placing without that repair, or at a lower
   area price as its log suggests, and leaving the limits to repair_design at
   detail_place, should save 3,000 to 5,000 cells and 1 to 1.5 mW. The
   later repairs will add some back, which only a trial can tell. Risk to
   setup is moderate, since the ECO stage closes setup at the end.
#. Planned repeaters for the write broadcast. At a median of 4 small
   repeaters per tree, the 1,251 trees of the broadcast take 5,398 buffers. One or two larger buffers
   per bit, placed from the floorplan script at the channel mouths, would
   save 2,500 to 3,000 cells and about 0.7 mW. It overlaps the item above
   for 3,881 buffers. The crossbar's I4 stage has a full cycle for this
   wire, so the risk is low, but the 227 ps input slew of the SRAMs must
   still be met at the bank registers.
#. A lighter clock tree. The tree takes 17.7 mW, 9.2 mW of it inside 2,458
   BUFx12f leaf and branch buffers. Smaller leaf buffers behind the gates
   and larger clusters could save 1.5 to 3 mW and about 500 cells. The risk
   is high: insertion delay and skew act on the I3 loop, which has +4.7 ps
   in the flow's extraction and +14.3 ps at sign-off.
#. Hold on the input ports. The input ports' minimum delay of 0 counts from
   the mean clock arrival, and the I0 registers reach from 10.0 ps early to
   12.8 ps late of it at FF (the cts port register report). Each input path
   must then cover the 8 ps of hold uncertainty, the 14 ps ECO margin, the
   late clock and the early derate, which is where the 1,911 hold buffers on
   input paths go. A small early latency on the I0 registers would save
   about 1,500 cells and 0.25 mW. Sign-off reads +4.7 ps of hold at FF, so
   the margin for it is small, and the early clock costs the I0 to I1 setup
   path as much.
#. Output port buffers. The 1,075 BUFx2 on outputs sit behind registers next
   to the pins. Dropping ``-outputs`` from buffer_ports saves 1,075 cells and
   0.23 mW at low risk, if the output budgets of 285 and 320 ps still hold.
#. Leakage. Moving SLVT repair buffers to LVT saves under 0.1 mW. This is
   not worth a change.

Items 2, 3, 5 and 6 can reach the 95,000-cell target together (about
-7,000 to -9,000 cells). Items 1, 2, 3 and 4 give about -5 to -9 mW, so
66 mW depends on the clock gating and the tree.

What was not checked
--------------------

* No trial layout was run for any opportunity. Every saving above is an
  estimate.
* The setup slack of the sample nets was not reported, so "a larger driver
  would do" rests on the tree shapes alone.
* The hold slack that each hold buffer covers was taken from the stage logs
  and not measured per endpoint.
* The SRAM power is the typical-only abstract's, so the SRAM figures are
  estimates.
