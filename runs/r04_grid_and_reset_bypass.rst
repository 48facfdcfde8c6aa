Strengthened grid and the reset bypass
======================================

Two runs of the sign-off command followed the first one
(*First routed layout and first whole sign-off run*).

Second whole run, on the strengthened grid
------------------------------------------

The layout of commit 176f77c, with the strengthened grid (paired M7 straps,
M6 at 50/7 um, wider M5 pairs), buffers on every port and the frozen outline. The run was
stopped during DRC, once every other layout and timing check had reported,
because the crossings fault below needed a new layout anyway.

::

  PASS  ir           2 of 2 items passed     (VDD 2.56 %, VSS 2.72 %; 17.9 and 19.1 mV)
  PASS  electrical   13 of 13 items passed
  PASS  structure    7 of 7 items passed
  FAIL  crossings    5 of 7 items passed
        fail reset/rst_n: rst_n reaches u_complete.g_slot[0].u_gate.u_icg.ENA, which is no flip-flop ... and 2520 more
  FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.002135 ns ... 14 of 50830 endpoints miss, by 0.01215 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - static drop VDD, VSS
     - 3.95%, 3.90%
     - 2.56%, 2.72%
   * - grid track share M5, M6, M7
     - 8.6%, 13.6%, 14.0%
     - 17.8%, 19.7%, 28.0%
   * - hold WNS at FF
     - +5.2 ps
     - -2.1 ps

The drop is within 3% with about 10% margin, as the calibrated estimate
predicted (18.5 and 17.7 mV).

The crossings fault was in the netlist, not in the listing. Synthesis wrote
the reset synchronizer's test bypass, ``test_mode ? rst_n_in : stage2``, as an
OA222 with the consensus term ``rst_n_in | stage2``. Case analysis on
``test_mode`` cannot block that term, so the raw reset reached every flop and
clock-gate enable in functional mode. The bypass is now an inverter and an
AO22 instance of the kit (commit efe3f24). The hold miss came from the flow's
extraction reading FF hold about 5 ps better than sign-off's, so the ECO stage
now keeps 8 ps of hold margin.

Partial run on the layout after the fix
---------------------------------------

``--only structure,crossings,equiv,slack,clocks,electrical`` on the layout of
commit 24c09c8 (the fix of commit efe3f24 and an ECO hold margin of 8 ps).
The run was stopped before ``clocks`` reported, to free the machine for the
next whole run.

::

  PASS  crossings    7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.001017 ns (at least 0), g_port[6].u_ingress.head_bank_0[10] to
             g_port[5].u_ingress.data_pointer[5]; 1 of 50837 endpoints miss

Hold now meets at every corner. The layout moved with the new cells, and one
I3-loop endpoint misses setup by 1 ps. The reservation copies in the drain
were read as clocked about 68 ps later than the ingress registers they feed,
which the record of the SLVT clock tree later traced to the derates on a
deep tree. The ECO stage's setup margin was raised for the next layout.

Not run on this layout: DRC, LVS, IR drop, power, the function checks and
the record.
