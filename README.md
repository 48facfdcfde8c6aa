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

**Release 1.1, signed off with the release bars.** Release 1.1 is the cell
recovery of release 1.0 on the frozen RTL and outline. Its layout (commit
3dc90d6) ended the whole sign-off run with `--record` in **SIGNOFF PASS**
with 28 checks passed (record [r13](runs/r13_signoff_record.rst)), and
`runs/signoff.csv` holds that run's figures. The release run, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit 16a743e with `build/`
empty, rebuilt the same layout (final DEF MD5
8969b049b6236c23ef3a0464a6e8c662) and ended in **SIGNOFF PASS** with 29
checks passed, the record check finding every figure of `runs/signoff.csv`
within 2% (record [r14](runs/r14_release.rst)). The figures below are
those of both runs, which agree.

Release 1.0 (layout of commit fba6848, release run on commit 751cd8a) is
rebuilt by checking out commit 956bd3e and running `make signoff`
(`SIGNOFF_FLAGS=--release` for the release bars). Its flow ran at 8 layout
threads, which that commit's make files pin.

Closed:

- RTL at `NUM_BANKS` = 16, frozen at commit efe3f24 and unchanged since,
  with thirteen bench runs, 100% of lines and branches covered, every mutant
  caught but one, and that one proved to change no output
  (`make mutant-proof`).
- The two protocol models find no error, and the pipeline model reaches a
  grant of FIFO 1 (`make model-witness`).
- The drain schedule that the compute tile must keep (at most two requests
  in a row to one bank group) bounds a write's wait at 23 cycles, which the
  bench measures and asserts (the *Ulundi-RCU interface*, section Drain
  schedule).
- Every check of the sign-off command passes on the release 1.1 layout,
  among them setup and hold in both modes at SS, TT and FF, IR drop, DRC,
  LVS, routing, crossings, electrical, clocks, constraints, exceptions and
  goals.
- The layout scripts call only OpenROAD's commands and the procs of
  `tools/layout.tcl`, which hold the layout tool's own commands and options.
  The move left the release 1.0 layout unchanged (final DEF with the same
  checksum, record [r10](runs/r10_layout_steps.rst)).
- The placed cells fell from 104,094 to 97,895 and the logic power from
  73.6 to 72.9 mW, with every target still met (records
  [r11](runs/r11_breakdown.rst) and [r12](runs/r12_recovery.rst)).
- The hand-off views are built and read back by `make handoff`.

Open and weak points:

- The recovery aimed at 95,000 placed cells and at 66 mW of logic power.
  Both are missed and listed in `signoff/pending`. The best figures are
  97,895 cells and 72.9 mW in release 1.1. The cells over the aim are
  the buffers of timing-driven placement on the write broadcast, the read
  bus and the I3 loop, which the repair puts back when they are taken out.
  A clock tree that may use smaller leaf buffers read 3.9 mW less in the
  project's own power estimate, and sign-off's slack and electrical checks
  passed on it alone (setup +13.6 ps, hold +3.7 ps), but it came too late
  for a whole sign-off run and is not in the release (record r12).
- Every path through an SRAM, and the power and IR figures, rest on the
  typical-only view of `fakeram_256x128` and are estimates.
- FF hold is +2.3 ps at sign-off (+4.7 ps in release 1.0), against
  14.1 ps in the flow's own extraction, which reads gated clock subtrees
  faster than sign-off's. Setup at SS is +9.6 ps (+14.3 ps in release 1.0).
  A chip that times the block flat, with its own clock driver and
  neighbours, may read that hold margin a few picoseconds lower, so a margin
  of +2.3 ps is not enough to be sure of hold there: the integration notes
  ask the chip to check hold inside the block at FF. No flat chip-level run
  was made here.
- The pipeline model checks the write-wait bound at 2 ports only, and the
  bench at 8.
- What sign-off's notes say it left out on the release layout: the rtl
  check proves all compare points but 5 of 76,037
  (`u_regs.dropped_q`), which rest on 20,000 random cycles; the DRC deck
  runs on 141 of the die's 703 windows in a sign-off run, and runs of the
  drc check alone with `--seed` 2, 3 and 4 passed on others, so 336
  of the 703 windows are checked in all and the rest are not
  (`scripts/drc_windows.py`, record r14); LVS
  traces the GDS's metal to the cells' pins, since the kit has no LVS deck,
  and takes the SRAMs as black boxes; the crossings search skips the shift
  mode, which only shifts the scan chains.
- The mutants check still names survivor 111, which the project's own proof
  shows to change no output.

## Targets and results

Every figure below comes from the release 1.1 layout of commit
3dc90d6 (RTL frozen at efe3f24), judged by the sign-off run with
`--record` ([runs/r13_signoff_record.rst](runs/r13_signoff_record.rst))
and reproduced by the release run of commit 16a743e
([runs/r14_release.rst](runs/r14_release.rst)), unless its source says
otherwise. Figures on paths through an SRAM rest on
the typical-only view of `fakeram_256x128` and are estimates, and so are
power and IR drop, which take the SRAM power as 2.0 mW a macro.

| target (the specification's) | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 714 ps | slack >= 0 | func +9.6 ps, shift +401.9 ps (TNS 0); TT func +105.8 ps | sign-off `slack` |
| hold at SS and FF | slack >= 0 | FF func +2.3 ps, shift +2.3 ps; SS +25.1 ps; TT +17.0 ps (TNS 0) | sign-off `slack` |
| intake | >= 5.0 beats per cycle | 5.106 | bench `+test=workload` |
| drain rate | >= 5.0 beats per cycle | 5.061 | bench `+test=workload` |
| drain latency, request to row data | <= 9 cycles | 8 | every bench run that drains |
| SLVT share | <= 32% of cells | 14.9% | `make check-slvt` on the final DEF |
| static IR drop per rail, 2.0 mW per SRAM | <= 3% | VDD 2.58%, VSS 2.73%, with the SRAMs at their Liberty power (5.9 mW each) (estimate) | sign-off `ir`; `make ir-report` |
| grid track share M5, M6, M7 | <= 20%, 20%, 30% | 17.8%, 19.7%, 28.0% | `make grid-report` |
| geometry above M7 | none | none | sign-off `routing` (top layer M7), `make views-check` |
| DRC, LVS with the kit's decks unmodified | clean | pass | sign-off `drc`, `lvs` |
| die area (outline frozen at RTL freeze) | <= 68,300 um2 | 68,291 um2 (367.632 x 185.760 um) | sign-off `goals` |
| pins | M4 west and east, M5 north | 2,277 on M4, 128 on M5 | `make check-floorplan`, hand-off LEF |
| placed cells (release 1.1 aim) | <= 95,000 | 97,895, missed (pending) | sign-off `placement`, flow report |
| logic power at TT in the workload (release 1.1 aim) | <= 66 mW | 72.9 mW, missed (pending) | sign-off `power` less the SRAMs |

### Release 1.0 against release 1.1

Both columns come from whole sign-off runs with `--record`: release 1.0 from
record [r08](runs/r08_signoff_record.rst) on the layout of commit fba6848,
release 1.1 from record [r13](runs/r13_signoff_record.rst) on the layout of
commit 3dc90d6. The cell groups come from `scripts/breakdown.py
stages` on the flow's stage layouts, and the logic power groups from
`scripts/breakdown.tcl` with sign-off's TT parasitics and activity, which
reproduces sign-off's totals.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| placed cells | 104,094 | 97,895 |
| - synthesized logic and flops | 74,972 | 75,497 |
| - setup and design repair, rebuilt logic | 20,263 | 15,250 |
| - port buffers and delay cells | 2,252 | 2,253 |
| - clock tree and SRAM clock taps | 2,665 | 2,655 |
| - hold buffers | 3,942 | 2,240 |
| cell area (um2) | 17,493 | 17,137 |
| logic power at TT (mW) | 73.6 | 72.9 |
| - clock tree | 17.7 | 17.8 |
| - flops | 26.0 | 26.3 |
| - repair buffers | 15.1 | 14.4 |
| - port buffers | 1.5 | 1.4 |
| - hold buffers | 0.7 | 0.4 |
| - logic, clock gates and SRAM taps | 12.6 | 12.6 |
| total power with the SRAMs (mW) | 168.5 | 167.7 |
| setup WNS func SS (ps) | +14.3 | +9.6 |
| setup WNS func TT (ps) | +114.7 | +105.8 |
| setup WNS func FF (ps) | +153.6 | +142.8 |
| hold WNS func SS (ps) | +23.5 | +25.1 |
| hold WNS func TT (ps) | +14.7 | +17.0 |
| hold WNS func FF (ps) | +4.7 | +2.3 |
| port register skew at SS (ps, bar 35.7) | 35.5 | 19.0 |
| worst static drop (%) | 2.80 | 2.73 |
| wire length (m), vias | 1.644, 1,548,911 | 1.618, 1,486,956 |
| utilization (%) | 59.8 | 59.3 |

## Build

The tools are the installed synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), the open tools of the
machine (OpenROAD, OpenSTA, KLayout, Verilator, Yosys with SBY, rumur), and
the sign-off command `signoff`, which judges the block. Only its verdict
SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through the sign-off command, the checks' bad cases, then the flow at full size through detailed routing with its checks, the early sign-off and equivalence |
| `make test` | lock, design, bench, mutants and coverage only |
| `make bench` | the thirteen bench runs in the simulator |
| `make model`, `make model-witness` | the two protocol models, and the copy that must reach a grant of FIFO 1 (outside CI) |
| `make mutant-proof` | the proof that the one surviving mutant changes no output (outside CI, about 13 minutes) |
| `make tech` | the seven-layer technology derived from the installed kit |
| `make synth floorplan place cts route final` | the flow by stage, each with its saved database |
| `make handoff` | the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode), the grid and drop reports, and the read-back of every view |
| `make signoff` | every stage to GDS, the hand-off views, the project's checks, and the whole sign-off run |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files, and a stage reruns when the content of its inputs changes.
Layout stages pin five threads (`LAYOUT_THREADS`), which enters their
stamps. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, the specification with its
  floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and every rule
  seen at them
- [doc/integration.rst](doc/integration.rst): notes for chip integration and
  the hand-off views
- [doc/release_notes.rst](doc/release_notes.rst): contents, figures and known
  limitations of the release
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/models.rst](doc/models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the runs that decided something
- [signoff/pending](signoff/pending): the open sign-off items (empty when
  nothing is open)
