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

**Release 1.6 is signed off.** Its release run, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit 66ea60a, ended in
SIGNOFF PASS with the release bars and the record compared (record
[r34](runs/r34_release.rst)). The record is that of the whole sign-off
run with `--record`, SIGNOFF PASS with 28 checks (record
[r33](runs/r33_release16_record.rst)). The figures below come from commit
66ea60a; later commits change documents and runs/ only.
Release 1.6 mends the hold registers of the APB bridge. They now take the
bus at the edge that samples a setup phase and stay closed from the next
edge, so a master that enters reset at the first access-phase edge can no
longer make the core perform a write with bits of its reset values. The
block was implemented again from synthesis on the frozen outline with
release 1.5's floorplan, pins and spare pattern, and the closing stage now
sizes up the clock buffers above late port register leaves (record
[r31](runs/r31_release16_layout.rst)). `make signoff` in a fresh clone of
commit 35b0a43 with `build/` empty rebuilt that layout (final DEF MD5
734c4ec9f049fd1345b3b8707a252846) and passed every project check (record
[r32](runs/r32_release16_signoff.rst)); the sign-off call of record r33 was
made in that clone. `.ci/run` in a fresh clone of commit e78d9f3 with
an empty `HOME` installed its packages and passed the CI steps (`make ci`)
14 of 14 in 50 minutes, beside the sign-off run of record r33.

## Targets and results

Every figure below comes from the release 1.6 layout (final DEF MD5
734c4ec9f049fd1345b3b8707a252846), from its whole sign-off run (record r33)
or from the project's checks, as its source says. Figures on paths through
an SRAM rest on the typical-only view of `fakeram_256x128` and are
estimates, and so are power and IR drop, which take the SRAM power as
2.0 mW a macro.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 714 ps | slack >= 0 | func +11.9 ps, shift +252.1 ps (TNS 0); TT func +111.5 ps | sign-off `slack` (r33) |
| hold at SS and FF | slack >= 0 | FF func +6.1 ps, shift +6.1 ps; SS +8.0 ps; TT +11.7 ps (TNS 0) | sign-off `slack` (r33) |
| intake | >= 5.0 beats per cycle | 5.106 | bench `+test=workload` |
| drain rate | >= 5.0 beats per cycle | 5.061 | bench `+test=workload` |
| drain latency, request to row data | <= 9 cycles | 8 | every bench run that drains |
| SLVT share | <= 32% of cells | 8.6% | flow report, `make check-slvt` |
| static IR drop per rail, 2.0 mW per SRAM | <= 3% | VDD 2.52%, VSS 2.56% (estimate) | sign-off `ir` (r33) |
| grid track share M5, M6, M7 | <= 20%, 20%, 30% | 17.8%, 19.7%, 28.0% | `make grid-report` |
| geometry above M7 | none | none | sign-off `routing` (top layer M7), `make views-check` |
| DRC, LVS with the kit's decks unmodified | clean | pass | sign-off `drc`, `lvs` |
| router DRC markers on the whole die | 0 unless pending | 0 | `make flow-check` |
| die area (outline frozen at RTL freeze) | <= 68,300 um2 | 68,291 um2 (367.632 x 185.760 um) | frozen outline; sign-off `goals` (r33) |
| pins | M4 west and east, M5 north, release 1.3's shapes | 2,277 on M4, 128 on M5, all 2,405 on the pin table's shapes | `make check-floorplan-final`, `make views-check` |
| port register skew at SS | <= 35.7 ps | 32.5 ps | sign-off `clocks` (r33); `make flow-check` reads 32.5 ps too |
| setup at SS, func (release bar) | >= +9.6 ps | +11.9 ps, compared by hand | sign-off `slack` (r33) |
| FF hold at sign-off, func and shift (release bar) | >= +4.7 ps | +6.1 ps, +6.1 ps, compared by hand | sign-off `slack` (r33) |
| logic power at TT in the workload, spares included (release bar) | <= 66 mW | 64.9 mW (0.3 mW in the spares), compared by hand | sign-off `power` (r33), its instance table less the SRAMs |
| spare cells | plan: 86 clusters, 30 um from any row position | 1,290 cells in 86 clusters, 27.1 um | `make check-floorplan-final` |
| placed cells without the spares (release 1.2 bound, aim 95,000) | <= 97,895 | 99,364, missed (pending) | flow report (r31) less the spares |

### Release 1.5 against release 1.6

Release 1.5 from record [r29](runs/r29_signoff_record.rst), release 1.6
from record r33.

| figure | release 1.5 | release 1.6 |
|---|---|---|
| placed cells, with and without spares | 100,341, 99,051 | 100,654, 99,364 |
| setup WNS func SS, TT, FF (ps) | +12.0, +113.7, +164.8 | +11.9, +111.5, +149.4 |
| setup WNS shift SS, TT, FF (ps) | +240.4, +384.2, +461.0 | +252.1, +390.7, +466.7 |
| hold WNS func and shift SS, TT, FF (ps) | +15.8, +10.8, +6.0 | +8.0, +11.7, +6.1 |
| logic power at TT (mW) | 65.0 | 64.9 |
| port register skew at SS (ps, bar 35.7) | 35.3 | 32.5 |
| static drop VDD, VSS (%) | 2.51, 2.38 | 2.52, 2.56 |
| intake, drain rate (beats per cycle) | 5.106, 5.061 | 5.106, 5.061 |
| mutants check | pass | pass |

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
| 1.5 | fb1c784 | 36fc31cf01d3efcc7509a4631b3b01bb |
| 1.6 | 66ea60a | 734c4ec9f049fd1345b3b8707a252846 |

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
  hand with the figures of record r33.
- The placed cells without the spares, 99,364, miss the release 1.2 bound
  of 97,895 and the aim of 95,000 (`signoff/pending`).
- An APB access must find the bridge idle at its setup phase, which the
  minimum APB reset length ensures. The bench case of the racing APB reset
  drives only data bits ahead of the sampling edge, not the address, write
  flag or strobes.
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
