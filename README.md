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

**Release 1.4, signed off with the release bars: `make signoff
SIGNOFF_FLAGS=--release` as one command in a fresh clone of commit c60ef30
with `build/` empty ended in SIGNOFF PASS, 29 checks, record 18 of 18
(record [r27](runs/r27_release.rst)).**
Release 1.4 is the block of the chip's next base-layer tape-out: the
`ERR_FIRST` change of release 1.3 is back in `rtl/`, and 1,290 spare cells
in 86 clusters let a fix after tape-out change metal only (see the
*Ulundi-RCU plan*, section Spare cells). It was implemented again from
synthesis on the frozen outline, with the floorplan, SRAM row and grid as
released and the pins of release 1.3 from a committed table; the hand-off
LEF equals release 1.3's. Its figures come from the whole sign-off run with
`--record` at commit dd81433 (record [r26](runs/r26_signoff_record.rst),
SIGNOFF PASS, 28 checks), and the release run rebuilt the same final DEF
from the empty build. `.ci/run` passes in a fresh clone of commit 10f4c06
with an empty `HOME` (13 steps in 19.6 minutes, beside the release run).

## Targets and results

Every figure below comes from the release 1.4 layout (final DEF MD5
552513bb8a3822704c58f6428591b3c6) judged by the whole sign-off run with
`--record` at commit dd81433 (record r26), unless its source says
otherwise. Figures on paths through an SRAM rest on the typical-only view
of `fakeram_256x128` and are estimates, and so are power and IR drop, which
take the SRAM power as 2.0 mW a macro.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 714 ps | slack >= 0 | func +13.5 ps, shift +224.2 ps (TNS 0); TT func +113.4 ps | sign-off `slack` |
| hold at SS and FF | slack >= 0 | FF func +6.0 ps, shift +6.0 ps; SS +14.1 ps; TT +11.4 ps (TNS 0) | sign-off `slack` |
| intake | >= 5.0 beats per cycle | 5.106 | bench `+test=workload` |
| drain rate | >= 5.0 beats per cycle | 5.061 | bench `+test=workload` |
| drain latency, request to row data | <= 9 cycles | 8 | every bench run that drains |
| SLVT share | <= 32% of cells | 8.5% | flow report, `make check-slvt` |
| static IR drop per rail, 2.0 mW per SRAM | <= 3% | VDD 2.47%, VSS 2.53% (estimate) | sign-off `ir` |
| grid track share M5, M6, M7 | <= 20%, 20%, 30% | 17.8%, 19.7%, 28.0% | `make grid-report` |
| geometry above M7 | none | none | sign-off `routing` (top layer M7), `make views-check` |
| DRC, LVS with the kit's decks unmodified | clean | pass | sign-off `drc`, `lvs` |
| die area (outline frozen at RTL freeze) | <= 68,300 um2 | 68,291 um2 (367.632 x 185.760 um) | sign-off `goals` |
| pins | M4 west and east, M5 north, release 1.3's shapes | 2,277 on M4, 128 on M5, all 2,405 on the pin table's shapes | `make check-floorplan-final`, `make views-check` |
| port register skew at SS | <= 35.7 ps | 23.2 ps | sign-off `clocks` |
| setup at SS, func (release bar) | >= +9.6 ps | +13.5 ps | sign-off `slack` |
| FF hold at sign-off, func and shift (release bar) | >= +4.7 ps | +6.0 ps, +6.0 ps | sign-off `slack` |
| logic power at TT in the workload, spares included (release bar) | <= 66 mW | 64.5 mW (0.3 mW in the spares) | sign-off `power` less the SRAMs |
| hand-off LEF | PIN sections equal to release 1.3's | the whole LEF equal but for its header | record r26 |
| spare cells | plan: 86 clusters, 30 um from any row position | 1,290 cells in 86 clusters, 27.1 um | `make check-floorplan-final` |
| placed cells without the spares (release 1.2 bound, aim 95,000) | <= 97,895 | 98,062, missed (pending) | sign-off `placement` less the spares |

### Release 1.3 against release 1.4

Release 1.3 from the whole sign-off run of its ECO configuration (record
[r21](runs/r21_signoff_record.rst)), release 1.4 from record r26.

| figure | release 1.3 | release 1.4 |
|---|---|---|
| placed cells, with and without spares | 98,942 | 99,352, 98,062 |
| spare cells (clusters) | none | 1,290 (86) |
| setup WNS func SS, TT, FF (ps) | +12.6, +91.1, +126.9 | +13.5, +113.4, +156.4 |
| setup WNS shift SS, TT, FF (ps) | +224.0, +363.1, +438.9 | +224.2, +368.4, +447.2 |
| hold WNS func SS, TT, FF (ps) | +15.1, +9.7, +6.1 | +14.1, +11.4, +6.0 |
| hold WNS shift SS, TT, FF (ps) | +15.1, +9.7, +6.1 | +14.1, +11.4, +6.0 |
| logic power at TT (mW) | 64.0 | 64.5 |
| total power with the SRAMs (mW) | 158.8 | 159.4 |
| port register skew at SS (ps, bar 35.7) | 30.9 | 23.2 |
| static drop VDD, VSS (%) | 2.59, 2.37 | 2.47, 2.53 |
| wire length (m), vias | 1.618, 1,446,316 | 1.629, 1,459,706 |
| bench, simulation time of the twelve runs (s) | 2.80 | 2.42 |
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

Release 1.3's `make signoff` builds the release 1.2 layout, the ECO on it
and both sign-off configurations. That target was never run as one command
from an empty build: its release run (record r24) made its three make calls
by hand. Release 1.0's flow ran at 8 layout threads, which its commit's
make files pin. The functional-ECO scripts of release 1.3
(`scripts/eco_cones.py`, `flow/patch_netlist.tcl`, `flow/patch_timing.tcl`)
stay as the project's method and were last run in release 1.3. The history
of each release is in [doc/release_notes.rst](doc/release_notes.rst).

## Open points

- The placed cells without the spares, 98,062, miss the release 1.2 bound
  of 97,895 and the aim of 95,000 (`signoff/pending`).
- Sign-off's own notes: the rtl check proves all compare points but 5 of
  76,159 (`u_regs.dropped_q`), which rest on 20,000 random cycles; the DRC
  deck ran on 141 of the die's 703 windows; LVS traces the GDS's metal to
  the cells' pins with the SRAMs as black boxes; the crossings search skips
  the shift mode; survivor 109 of the mutants check is proved by `make
  mutant-proof`.
- Every path through an SRAM, and the power and drop figures, rest on the
  typical-only view of `fakeram_256x128` and are estimates. No flat
  chip-level hold run was made.
- The spares cover fixes on ends with about 50 ps or more of setup slack
  within 30 um; the I3 loop, the worst ends of each control unit, any
  synchronizer or reset flop and a change of release 1.3's size need a
  base-layer change (the plan, section Spare cells). No metal-only fix was
  carried out; the two in the plan are worked on paper.
- The bench case of a duplicate granted after its slot is freed and armed
  again requires that at least one of its rounds reaches that case, which
  a design that never counts a late beat would fail although the interface
  allows it. The four-state runs of the routed netlist have timing off.
- The hand-off views drive the ports with no cell, so an input path's hold
  reads lower in them than in sign-off (+6.0 ps at FF in func for both).

## Build

The tools are the installed synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), the open tools of the
machine (OpenROAD, OpenSTA, KLayout, Verilator, Yosys with SBY, rumur), and
the sign-off command `signoff`, which judges the block. Only its verdict
SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through the sign-off command, the `ERR_FIRST` proof, the checks' bad cases, then the flow at full size to GDS with the flow check, the early sign-off, the floorplan check of the placed and final DEF, the scan shift, the four-state runs of the routed netlist and the equivalence |
| `make test` | lock, design, bench, mutants and coverage only |
| `make bench` | the thirteen bench runs in the simulator |
| `make bench-four-state`, `make netlist-four-state` | the four-state runs from an unknown start (registers, each reset, and an APB reset against the access phase of a read) on the RTL and on the routed netlist with the kit's cell models, each with a bad case that must fail (`-case`) |
| `make model`, `make model-witness` | the two protocol models, and the copy that must reach a grant of FIFO 1 (outside CI) |
| `make mutant-proof`, `make err-first-proof` | the proof that survivor 109 changes no output (outside CI, about 10 minutes), and the proof of the `ERR_FIRST` clear rule on the register unit |
| `make tech` | the seven-layer technology derived from the installed kit |
| `make synth floorplan spares place cts route final` | the flow by stage, each with its saved database |
| `make handoff` | the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode), the grid and drop reports, and the read-back of every view |
| `make checks` | the floorplan check of the placed and final DEF (pins, spares, chains, keep-outs), the grid share and the SLVT share, with their bad cases |
| `make spare-picture`, `make spare-route-cost`, `make spare-budget` | the picture of the spares, their routing cost, and the plan's timing and power figures for them |
| `make signoff` | every stage to GDS, the hand-off views, the project's checks, and the whole sign-off run |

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
