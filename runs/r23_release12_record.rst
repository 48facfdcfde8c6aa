Whole sign-off run of the release 1.2 configuration for release 1.3
===================================================================

The release 1.2 configuration had not been judged again since its bench
gained the duplicate sequence of record r19 (records r21 and r22 stopped its
runs early). This run judged it whole, with six jobs and ``--record``, on
the release 1.2 layout as ``make final`` rebuilds it in this checkout (final
DEF MD5 d829e29bebeabec9855ee719de147247, the layout of records r17 and
r18). It started at commit 2ed0832 (``signoff run signoff/rcu.toml -j 6
--record``, the second sign-off call of ``make signoff``) and took 1 hour
33 minutes. The commits made while it ran change the hand-off views, the
make files and the documents, none of which the sign-off command reads.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 51 s
  PASS  placement    4 of 4 items passed, 54 s
  PASS  design       14 of 14 items passed, 59 s
  PASS  structure    7 of 7 items passed, 64 s
  PASS  grid         7 of 7 items passed, 108 s
  PASS  equiv        6 of 6 items passed, 271 s
  PASS  crossings    7 of 7 items passed, 326 s
  PASS  lvs          7 of 7 items passed, 576 s
  PASS  bench        16 of 16 items passed, 674 s
  PASS  coverage     3 of 3 items passed, 675 s
  PASS  rtl          7 of 7 items passed, 801 s
  PASS  parasitics   3 of 3 items passed, 860 s
  PASS  electrical   13 of 13 items passed, 860 s
  PASS  slack        42 of 42 items passed, 864 s
  PASS  corners      11 of 11 items passed, 864 s
  PASS  macros       7 of 7 items passed, 915 s
  PASS  power        4 of 4 items passed, 1365 s
  PASS  ir           2 of 2 items passed, 1925 s
  PASS  routing      6 of 6 items passed, 2188 s
  PASS  gatesim      24 of 24 items passed, 2347 s
  PASS  drc          3 of 3 items passed, 2898 s
  PASS  mutants      2 of 2 items passed, 3035 s
  PASS  exceptions   3 of 3 items passed, 5596 s
  PASS  constrained  19 of 19 items passed, 5597 s
  PASS  clocks       16 of 16 items passed, 5597 s
  PASS  sdc          21 of 21 items passed, 5598 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, the gatesim check with the new ``errors`` sequence on
the synthesized and the final netlist among them. The 16 figures written to
``runs/signoff.csv`` are the values of record r17 to the last digit, so the
file is unchanged.

Against record r17
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r17)
     - this run
   * - setup WNS func SS, TT, FF (ps)
     - +14.3, +90.8, +126.0
     - +14.3, +90.8, +126.0
   * - setup WNS shift SS, TT, FF (ps)
     - +438.8, +519.7, +562.1
     - +438.8, +519.7, +562.1
   * - hold WNS func and shift, SS, TT, FF (ps)
     - +15.1, +9.7, +6.1
     - +15.1, +9.7, +6.1
   * - power in the workload run, TT (mW)
     - 159.2
     - 159.2
   * - port register skew at SS (ps, bar 35.7)
     - 32.6
     - 32.6
   * - static drop VDD, VSS (%)
     - 2.60, 2.38
     - 2.60, 2.38
   * - placed cells, cell area (um2)
     - 98,535, 16,582
     - 98,535, 16,582
   * - wire length (m), vias
     - 1.610, 1,439,368
     - 1.610, 1,439,368
   * - simulation time of the twelve bench runs (s)
     - 2.36
     - 1.80
   * - coverage, lines and branches
     - 100% (545), 100% (172)
     - 100% (545), 100% (172)
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

The one change is the mutants check: 19 of 20 control mutants are caught,
since the ``errors`` run now kills survivor 111 on the released RTL too. The
survivor left is 109, which ``make mutant-proof`` proves to change no
output. The bench's twelve runs took 1.80 s of simulation beside the
project's checks below, under the 40 s limit.

Project checks of ``make signoff``
----------------------------------

The project's checks that ``make signoff`` runs ahead of this configuration
ran beside it on the same build as one make call (``make -j2 handoff checks
scan-check bench bench-four-state bench-four-state-case bench-wait-case
bench-mutant-case mutant-proof netlist-four-state netlist-four-state-case``)
and passed: the grid share (M5 17.8%, M6 19.7%, M7 28.0%), floorplan and
SLVT share checks and the checks' bad cases; the static drop report (VDD
2.51%, VSS 2.27% on this run's power, the project's own estimate); the
hand-off views and their read-back (39 items) with the views check failing
on its bad case; the scan shift through 17 chains (1,767 shift cycles); the
thirteen bench runs; the four four-state runs on the RTL and the failing
cases of the four-state and wait-bound checks; the errors run failing on
survivor 111; the mutant proof of survivor 109 (induction PASS, bad case
failing at step 4); and the four-state runs of the routed netlist below.

Hand-off views from the kit's extraction
----------------------------------------

The read-back of the hand-off views gave -21.7 ps of setup at SS in func on
this layout (-20.6 ps on the ECO layout), where sign-off reads +14.3 ps
(+12.6 ps): the views were written on the layout tool's own extraction,
which reads the gated clock subtrees faster than the kit's extractor, and
so gives other clock arrivals. Commit e843c11 writes every view from the
routed DEF extracted as sign-off extracts it, in a session of its own (the
same script as the closing stage). The Liberty models and the reference
pins of the hand-off SDC are computed on that SPEF too. The read-back
(``make views views-check``, ``make eco-handoff``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - release 1.2 before (ps)
     - release 1.2 now (ps)
     - release 1.3 ECO now (ps)
   * - func
     - SS
     - setup -21.7, hold +15.8
     - setup +14.3, hold +12.9
     - setup +12.6, hold +13.3
   * - func
     - FF
     - setup +124.1, hold +5.4
     - setup +127.2, hold +4.1
     - setup +128.1, hold +4.4
   * - shift
     - SS
     - setup +432.4, hold +28.7
     - setup +438.8, hold +28.1
     - setup +224.1, hold +28.1
   * - shift
     - FF
     - setup +559.3, hold +9.8
     - setup +562.1, hold +9.1
     - setup +438.9, hold +9.1

Setup now equals sign-off's at SS within 0.1 ps. The worst hold at FF in
func, +4.1 ps, is the path from the port ``scan_in[4]`` through two hold
cells to the scan input of ``g_port[4].u_ingress.u_write_out.q[51]``. The
views give the port no driving cell, so that the chip's own driver is
added; sign-off drives it with ``BUFx4f_ASAP7_75t_L``, 12.9 ps at FF on this
path, so it reads the path higher. The next path, +6.14 ps into
``g_port[5].u_ingress.g_fifo[7].u_entry.q[119]``, is sign-off's worst hold
(+6.1 ps). Read with sign-off's own ``FF.spef`` in place of the view's, the
same session gives the same +4.1 ps, so the view's SPEF agrees with
sign-off's. The ECO's abstract still equals the released one, line for line.

The views were written one corner a session before this change too, and
without driving cells, so the fast model never took the slow corner's
clock-to-output.

Four-state runs of the routed netlists
--------------------------------------

``make netlist-four-state`` runs the four four-state runs of the bench
(``registers``, ``core_reset``, ``apb_reset``, ``both_resets``) from an
unknown start on the netlist that the scan check reads, with the kit's cell
models that it gathers and their timing off; ``make eco-netlist-four-state``
does the same on the ECO netlist with the patched bench. All eight runs
passed with no unknown control output, in 2 to 4 seconds each (the ECO's
``registers`` run covers 25,898 cycles with the ``ERR_FIRST`` tests,
against 18,783 on the released bench). ``make netlist-four-state-case``
leaves the port ``release_valid`` undriven in a copy of the netlist, and the
run fails at edge 30 (``unknown control output ... release z``), as it
must. These runs show unknown values that the gates make from an unknown
start; with timing off they do not show those that a timing miss would.

Not run or not covered
----------------------

* What sign-off's notes say it left out, as in record r17: the rtl check
  rests 5 of 76,037 compare points (``u_regs.dropped_q``) on 20,000 random
  cycles and compares with ``scan_en`` and ``test_mode`` at 0; the DRC deck
  ran on 141 of the die's 703 windows; LVS traces the GDS's metal to the
  cells' pins with the SRAMs as black boxes; one set of RC rules serves the
  slow and the fast corner; power comes from a run without cell delays and
  takes the SRAMs as Liberty states them; paths through an SRAM rest on its
  typical-only view.
* ``presetn`` and ``rst_n`` are timed by their maximum delay alone, as
  before.
