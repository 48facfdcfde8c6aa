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

**Release 1.0, signed off.** The release run (`make signoff
SIGNOFF_FLAGS=--release`, with the release bars) ended in **SIGNOFF PASS**
on commit 751cd8a, in a fresh clone whose `build/` started empty, and its
record check found every main figure within 2% of `runs/signoff.csv`, so it
reproduced the figures of the record run (records
[r08](runs/r08_signoff_record.rst) and [r09](runs/r09_release.rst)). The
layout is that of commit fba6848; later commits change documents and
records only. The pending list is empty.

Closed:

- RTL at `NUM_BANKS` = 16, frozen at commit efe3f24, with thirteen bench
  runs, 100% of lines and branches covered, every mutant caught but one, and
  that one proved to change no output (`make mutant-proof`).
- The two protocol models find no error, and the pipeline model reaches a
  grant of FIFO 1 (`make model-witness`).
- The drain schedule that the compute tile must keep (at most two requests
  in a row to one bank group) bounds a write's wait at 23 cycles, which the
  bench measures and asserts (the *Ulundi-RCU interface*, section Drain
  schedule).
- Every check of the sign-off command passes, among them setup and hold in
  both modes at SS, TT and FF, IR drop, DRC, LVS, routing, crossings,
  clocks, constraints, exceptions, goals and record.
  The flow's own setup at SS after the ECO stage is +4.8 ps, and CI's flow
  passes through detailed routing with no pending slack.
- The hand-off views are built and read back by `make handoff`.

Open and weak points:

- Every path through an SRAM, and the power and IR figures, rest on the
  typical-only view of `fakeram_256x128` and are estimates.
- The port register skew at SS is 35.5 ps against a bar of 35.7 ps, the
  closest margin of the run. FF hold is 4.7 ps.
- The flow's extraction reads gated clock subtrees up to 12 ps faster than
  sign-off's, so the ECO stage keeps 14 ps of hold margin (record
  [r07](runs/r07_hold_margin.rst)).
- The pipeline model checks the write-wait bound at 2 ports only, and the
  bench at 8.
- The placed count, 104,094, is above the first plan of 85,000, as the plan
  now explains.

## Targets and results

Every figure below comes from the layout of commit fba6848 (RTL frozen at
efe3f24), judged by the release run of commit 751cd8a
([runs/r09_release.rst](runs/r09_release.rst)), which gave the same figures
as the record run ([runs/r08_signoff_record.rst](runs/r08_signoff_record.rst)),
unless its source says otherwise. Figures on paths through an SRAM rest on the typical-only
view of `fakeram_256x128` and are estimates, and so are power and IR drop,
which take the SRAM power as 2.0 mW a macro.

| target (the specification's) | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 714 ps | slack >= 0 | func +14.3 ps, shift +411.1 ps (TNS 0); TT func +114.7 ps | sign-off `slack` |
| hold at SS and FF | slack >= 0 | FF func +4.7 ps, shift +4.7 ps; SS +23.5 ps; TT +14.7 ps (TNS 0) | sign-off `slack` |
| intake | >= 5.0 beats per cycle | 5.106 | bench `+test=workload` |
| drain rate | >= 5.0 beats per cycle | 5.061 | bench `+test=workload` |
| drain latency, request to row data | <= 9 cycles | 8 | every bench run that drains |
| SLVT share | <= 32% of cells | 17.9% | `make check-slvt` on the final DEF |
| static IR drop per rail, 2.0 mW per SRAM | <= 3% | VDD 2.54%, VSS 2.80%, with the SRAMs at their Liberty power (5.9 mW each) (estimate) | sign-off `ir`; `make ir-report` |
| grid track share M5, M6, M7 | <= 20%, 20%, 30% | 17.8%, 19.7%, 28.0% | `make grid-report` |
| geometry above M7 | none | none | sign-off `routing` (top layer M7), `make views-check` |
| DRC, LVS with the kit's decks unmodified | clean | pass | sign-off `drc`, `lvs` |
| die area (outline frozen at RTL freeze) | <= 68,300 um2 | 68,291 um2 (367.632 x 185.760 um) | sign-off `goals` |
| pins | M4 west and east, M5 north | 2,277 on M4, 128 on M5 | `make check-floorplan`, hand-off LEF |
| placed cells | about 85,000 planned | 104,094 (77,777 synthesized) | flow report after the ECO stage |

The placed count is over the first plan because port and hold buffers were
left out of it. The plan now derives about 104,000 (the *Ulundi-RCU plan*,
section Flops and cells): 74,972 synthesized cells after resizing, 20,263
repair, 2,252 port, 2,665 clock and 3,942 hold buffers. Hold buffers on the
inputs follow from the zero minimum input delay that the block assumes at
its ports (section Clock tree and hold).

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
Layout stages pin eight threads (`LAYOUT_THREADS`), which enters their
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
