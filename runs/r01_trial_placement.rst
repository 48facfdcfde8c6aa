Trial placement at full size
============================

The first run took the complete RTL (``NUM_BANKS`` = 16) through synthesis,
the floorplan with the eight facing SRAM pairs, the power grid, scan swap,
global placement, chain stitching, repair and a first clock tree, with the
flow of commit f52fc70.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (16 SRAMs included)
     - 74,141
   * - placed cells after repair (taps excluded)
     - 84,984
   * - flops
     - 23,162
   * - outline at 56% (core)
     - 362.45 x 181.44 um
   * - utilization after repair
     - 57.3%
   * - density north, south of the SRAM row
     - 40.6%, 38.4%
   * - SLVT share after placement
     - 11.6%
   * - setup WNS at SS, ideal clocks
     - -2014 ps
   * - clk insertion delay, skew
     - 324 to 368 ps, 44 ps
   * - hold WNS after the tree
     - -45.5 ps, with about 20,000 hold buffers

The band densities meet the aim of review row 9 (both bands near 40%), so the
split of the ingress data into the south-west band stands.

Failing paths
-------------

- ``presetn`` to ``apb_pready`` and ``apb_pslverr`` at -2014 ps. The 700 ps
  bound on the reset inputs also covered the path through the synchronizer's
  clear to the gated outputs, whose 2.5 ns output budget left a negative
  required time. The constraints now bound reset-to-output paths on their own.
- ``u_core_reset.stage2`` to ``in_credit`` and ``desc_ready`` at about
  -340 ps. The output gates sat at the end of the synchronized reset's buffer
  tree for 23,000 flops. Each block edge now gets a small synchronizer of its
  own for the output gates.
- The I3 loop, ``g_port[7].u_ingress.read_pointer[2]`` to
  ``g_port[2].u_ingress.occupancy[2]``, at -262 ps (921 ps arrival against
  660 ps required, about 30 logic levels). The FIFO read-pointer mux sat in
  the loop, and six levels of occupancy update followed the grant. The RTL
  now starts the requests at head registers and selects the next state late.

Hold
----

Most hold buffers sat on the shift paths (QN to SI) between flops behind
different clock gates, with 69 ps of skew between gated branches at FF. The
chains are to be ordered by clock branch. The SRAM clock pins arrived 25 to
111 ps early at SS against the plan's 30 to 40 ps.

Not run
-------

Global and detailed routing, extraction, and the sign-off command on the layout.
