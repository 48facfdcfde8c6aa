# Ulundi-RCU

The Ulundi-RCU is the HBM return coalescer of an AI training accelerator. It
takes read returns from eight credit-based pseudo-channel ports, writes each
16-byte beat into its place in a staged 2 KB tile held in 16 SRAM banks
(ASAP7 `fakeram_256x128`), releases finished tiles to the compute tile and
returns them as 1024-bit rows at a fixed latency of 8 cycles. A 32-slot
descriptor table, a conflict arbiter with replay queues, an 8-to-16 write
crossbar, per-slot completion counters and an APB4 register port on its own
clock complete it. The block is one flat level on ASAP7 with the routing
stack cut to M1 to M7, at 1.4 GHz.

![layout](doc/layout.png)

## Status

**Release 1.5, signed off with the release bars: `make signoff
SIGNOFF_FLAGS=--release` as one command in a fresh clone of commit fb1c784
with `build/` empty ended in SIGNOFF PASS, 29 checks, record 18 of 18
(record [r30](runs/r30_release.rst)).**
Release 1.5 mends two faults of the APB bridge around resets: an access cut
by a core reset in its last `pclk` cycle now ends with PSLVERR, and an APB
reset racing the first access-phase edge can no longer make the core
perform the previous access again. The flow check again fails on router
DRC markers that `signoff/pending` does not list. The block was implemented
again from synthesis on the frozen outline with release 1.4's floorplan,
pins and spare pattern (record [r28](runs/r28_release15_layout.rst)), and
the power recovery of the closing stage now holds the ten worst paths into
each end near the worst slack. Its figures come from the whole sign-off run
with `--record` at commit 8975293 (record
[r29](runs/r29_signoff_record.rst), SIGNOFF PASS, 28 checks), and the
release run rebuilt the same final DEF from the empty build with the same
figures, but for the sign-off's RTL simulation time. `.ci/run` passes in a
fresh clone of commit ef1beca with an empty `HOME` (14 steps in 35.7
minutes), and its closing stage wrote the same DEF.

## Targets and results

Every figure below comes from the release 1.5 layout (final DEF MD5
36fc31cf01d3efcc7509a4631b3b01bb) judged by the whole sign-off run with
`--record` at commit 8975293 (record r29), unless its source says
otherwise; the release run at commit fb1c784 (record r30) gave the same
figures. Figures on paths through an SRAM rest on the typical-only view
of `fakeram_256x128` and are estimates, and so are power and IR drop, which
take the SRAM power as 2.0 mW a macro.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 714 ps | slack >= 0 | func +12.0 ps, shift +240.4 ps (TNS 0); TT func +113.7 ps | sign-off `slack` |
| hold at SS and FF | slack >= 0 | FF func +6.0 ps, shift +6.0 ps; SS +15.8 ps; TT +10.8 ps (TNS 0) | sign-off `slack` |
| intake | >= 5.0 beats per cycle | 5.106 | bench `+test=workload` |
| drain rate | >= 5.0 beats per cycle | 5.061 | bench `+test=workload` |
| drain latency, request to row data | <= 9 cycles | 8 | every bench run that drains |
| SLVT share | <= 32% of cells | 8.6% | flow report, `make check-slvt` |
| static IR drop per rail, 2.0 mW per SRAM | <= 3% | VDD 2.51%, VSS 2.38% (estimate) | sign-off `ir` |
| grid track share M5, M6, M7 | <= 20%, 20%, 30% | 17.8%, 19.7%, 28.0% | `make grid-report` |
| geometry above M7 | none | none | sign-off `routing` (top layer M7), `make views-check` |
| DRC, LVS with the kit's decks unmodified | clean | pass | sign-off `drc`, `lvs` |
| router DRC markers on the whole die | 0 unless pending | 0 | `make flow-check` |
| die area (outline frozen at RTL freeze) | <= 68,300 um2 | 68,291 um2 (367.632 x 185.760 um) | sign-off `goals` |
| pins | M4 west and east, M5 north, release 1.3's shapes | 2,277 on M4, 128 on M5, all 2,405 on the pin table's shapes | `make check-floorplan-final`, `make views-check` |
| port register skew at SS | <= 35.7 ps | 35.3 ps | sign-off `clocks` |
| setup at SS, func (release bar) | >= +9.6 ps | +12.0 ps, compared by hand | sign-off `slack` |
| FF hold at sign-off, func and shift (release bar) | >= +4.7 ps | +6.0 ps, +6.0 ps, compared by hand | sign-off `slack` |
| logic power at TT in the workload, spares included (release bar) | <= 66 mW | 65.0 mW (0.3 mW in the spares), compared by hand | sign-off `power` less the SRAMs |
| spare cells | plan: 86 clusters, 30 um from any row position | 1,290 cells in 86 clusters, 27.1 um | `make check-floorplan-final` |
| placed cells without the spares (release 1.2 bound, aim 95,000) | <= 97,895 | 99,051, missed (pending) | sign-off `placement` less the spares |

### Release 1.4 against release 1.5

Release 1.4 from record [r26](runs/r26_signoff_record.rst), release 1.5
from record r29.

| figure | release 1.4 | release 1.5 |
|---|---|---|
| placed cells, with and without spares | 99,352, 98,062 | 100,341, 99,051 |
| setup WNS func SS, TT, FF (ps) | +13.5, +113.4, +156.4 | +12.0, +113.7, +164.8 |
| setup WNS shift SS, TT, FF (ps) | +224.2, +368.4, +447.2 | +240.4, +384.2, +461.0 |
| hold WNS func and shift SS, TT, FF (ps) | +14.1, +11.4, +6.0 | +15.8, +10.8, +6.0 |
| logic power at TT (mW) | 64.5 | 65.0 |
| total power with the SRAMs (mW) | 159.4 | 159.9 |
| port register skew at SS (ps, bar 35.7) | 23.2 | 35.3 |
| static drop VDD, VSS (%) | 2.47, 2.53 | 2.51, 2.38 |
| wire length (m), vias | 1.629, 1,459,706 | 1.618, 1,441,153 |
| bench, sign-off's simulation time (s) | 2.42 | 3.70 |
| mutants caught, all and control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |

![spare cells](doc/layout_spares.png)

The second picture marks the 86 spare clusters: three lines in each band,
three clusters in each strip, and one at each control unit.

## Earlier releases

Each release is rebuilt by checking out its commit and running `make
signoff`, which builds every stage to GDS and runs the whole sign-off.

| release | commit | final DEF MD5 |
|---|---|---|
| 1.0 | 956bd3e (layout of fba6848) | 34abb558ec07e41a9f45b2bcd1c3d129 |
| 1.1 | 26ade94 (layout of 3dc90d6) | 8969b049b6236c23ef3a0464a6e8c662 |
| 1.2 | 65a8d86 (layout of 1561473) | d829e29bebeabec9855ee719de147247 |
| 1.3 | 7d345b5 | d829e29bebeabec9855ee719de147247 (release 1.2 layout), 631d1340854c16b9301a503f18a08435 (ERR_FIRST ECO layout) |
| 1.4 | c60ef30 | 552513bb8a3822704c58f6428591b3c6 |

Release 1.3's `make signoff` builds the release 1.2 layout, the ECO on it
and both sign-off configurations. That target was never run as one command
from an empty build: its release run (record r24) made its three make calls
by hand. Release 1.0's flow ran at 8 layout threads, which its commit's
make files pin. The functional-ECO scripts of release 1.3
(`scripts/eco_cones.py`, `flow/patch_netlist.tcl`, `flow/patch_timing.tcl`)
stay in the tree, outside the build and CI, and run with their
configuration and patches at commit 7d345b5. The history
of each release is in [doc/release_notes.rst](doc/release_notes.rst).

## Open points

- The project's release targets (setup +9.6 ps, FF hold +4.7 ps, logic
  power 66 mW) are not checks of the sign-off command: they are compared by
  hand with the figures of records r29 and r30.
- The port register skew at SS, 35.3 ps, is 0.4 ps under its bar of
  35.7 ps (release 1.4: 23.2 ps), at `u_drain.req_row[2]`.
- The placed cells without the spares, 99,051, miss the release 1.2 bound
  of 97,895 and the aim of 95,000 (`signoff/pending`).
- Sign-off's own notes: the rtl check proves all compare points but 5 of
  76,149 (`u_regs.dropped_q`), which rest on 20,000 random cycles; the DRC
  deck ran on 141 of the die's 703 windows; LVS traces the GDS's metal to
  the cells' pins with the SRAMs as black boxes; the crossings search skips
  the shift mode; survivor 110 of the mutants check is proved by `make
  mutant-proof`.
- Every path through an SRAM, and the power and drop figures, rest on the
  typical-only view of `fakeram_256x128` and are estimates. No flat
  chip-level hold run was made.
- `apb_pslverr` can rise through the core reset synchronizer's
  asynchronous clear when a core reset cuts an access whose response is
  registered. The block's constraints do not bound that path, as for the
  falls of the other handshake outputs.
- The spares cover fixes on ends with about 50 ps or more of setup slack
  within 30 um; the I3 loop, the worst ends of each control unit, any
  synchronizer or reset flop and a change of release 1.3's size need a
  base-layer change (the plan, section Spare cells). No metal-only fix was
  carried out; the two in the plan are worked on paper.
- The bench case of a duplicate granted after its slot is freed and armed
  again requires that at least one of its rounds reaches that case, which
  a design that never counts a late beat would fail although the interface
  allows it. The four-state runs of the routed netlist have timing off, and
  the APB-reset race run checks the register unit's registers only, with
  reads that drive strobes 0 as APB4 requires.
- The hand-off views drive the ports with no cell, so an input path's hold
  reads lower in them than in sign-off.

## Build

The tools are the installed synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), the open tools of the
machine (OpenROAD, OpenSTA, KLayout, Verilator, Yosys with SBY, rumur), and
the sign-off command `signoff`, which judges the block. Only its verdict
SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through the sign-off command, the `ERR_FIRST` proof, the checks' bad cases, then the flow at full size to GDS with the flow check (router DRC markers and slack against `signoff/pending`) and its bad case, the early sign-off, the floorplan check of the placed and final DEF, the scan shift, the four-state runs of the routed netlist and the equivalence |
| `make test` | lock, design, bench, mutants and coverage only |
| `make bench` | the thirteen bench runs in the simulator |
| `make bench-four-state`, `make netlist-four-state` | the four-state runs from an unknown start (registers, each reset, and an APB reset against the access phase of a read) on the RTL and on the routed netlist with the kit's cell models, each with a bad case that must fail (`-case`) |
| `make model`, `make model-witness` | the two protocol models, and the copy that must reach a grant of FIFO 1 (outside CI) |
| `make mutant-proof`, `make err-first-proof` | the proof that survivor 110 changes no output (outside CI, about 10 minutes), and the proof of the `ERR_FIRST` clear rule on the register unit |
| `make tech` | the seven-layer technology derived from the installed kit |
| `make synth floorplan spares place cts route final` | the flow by stage, each with its saved database |
| `make handoff` | the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode), the grid and drop reports, and the read-back of every view |
| `make checks` | the floorplan check of the placed and final DEF (pins, spares, chains, keep-outs), the grid share and the SLVT share, with their bad cases |
| `make spare-picture`, `make spare-route-cost`, `make spare-budget` | the picture of the spares, their routing cost, and the plan's timing and power figures for them |
| `make flow-check`, `make flow-check-bad` | the routed block against the constraints, the router's DRC markers and the slack that `signoff/pending` does not list, and the copy with obstructions over one cell's wires that must fail it |
| `make signoff` | every stage to GDS, the hand-off views, the project's checks with the flow check, and the whole sign-off run |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files, and a stage reruns when the content of its inputs changes.
Layout stages pin five threads (`LAYOUT_THREADS`), which enters their
stamps. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, the specification with its
  floorplan, clocking, spare cells and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and every rule
  seen at them
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  the spare cells and the hand-off views
- [doc/release_notes.rst](doc/release_notes.rst): contents, figures and known
  limitations of each release
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/models.rst](doc/models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the runs that decided something
- [signoff/pending](signoff/pending): the open sign-off items (empty when
  nothing is open)
