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

## Targets and results

Figures come from the runs recorded in [runs/index.rst](runs/index.rst). The
final layout is that of commit 1d53836, judged by the whole sign-off run r05
with the constraints of commit 0d1ff73; figures of earlier layouts are marked
with their commit. The block is **not signed off**: no run
has given SIGNOFF PASS.

| target (the specification's) | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | setup slack >= 0 | met in both modes at SS, TT and FF (1d53836) | sign-off run r05 |
| hold at SS and FF | slack >= 0 | met in both modes at SS, TT and FF (1d53836) | sign-off run r05 |
| intake | >= 5.0 beats per cycle | 5.106 | bench `+test=workload` |
| drain rate | >= 5.0 beats per cycle | 5.061 | bench `+test=workload` |
| drain latency | <= 9 cycles | 8 | every bench run that drains |
| SLVT share | <= 32% of cells | 15.1% (1d53836) | `scripts/slvt_share.tcl` on the final DEF |
| static IR drop per rail, 2.0 mW per SRAM | <= 3% | VDD 2.58%, VSS 2.71% (1d53836); 3.95% on the first grid | sign-off runs r03, r05 |
| grid track share M5, M6, M7 | <= 20%, 20%, 30% | 17.8%, 19.7%, 28.0% (1d53836) | `scripts/grid_share.tcl` on the final DEF |
| geometry above M7 | none | none (routing check with top layer M7) | sign-off `routing` |
| DRC, LVS | kit decks unmodified | DRC and LVS pass (1d53836) | sign-off run r05, `drc` and `lvs` |
| placed cells | about 85,000 | 106,484 placed, 77,832 synthesized (1d53836) | flow report after the ECO stage |


## Status

Closed:

- The full RTL at `NUM_BANKS` = 16 passes its twelve bench runs, with 100% of
  lines and 99.4% of branches covered and the mutant bars met. RTL is frozen
  at commit efe3f24; later RTL changes need a reason from a report, a review
  or a failing test.
- The outline is frozen at 56% utilization of the synthesized cells and the
  SRAMs: core 365.472 x 183.600 um, die 367.632 x 185.760 um (68,291 um2),
  from 14,914 um2 of cells (scan flops counted) and 22,472 um2 of SRAM.
- The protocol models find no error (`make model`).
- The flow routes the full block with no router violation, and the layout
  passes placement, grid, routing, antenna, equivalence, RTL match, gate-level
  simulation, crossings, structure, electrical, power and IR checks in the
  runs above. The project's own checks pass: floorplan, grid track share,
  SLVT share, scan shift through all 17 chains, and the four-state run.

Open (items that the sign-off command judges stand with their figure in
[signoff/pending](signoff/pending)):

- The whole run r05 on the final layout passed 23 checks, DRC, LVS, IR,
  slack and mutants among them, with no failure, but its timing audits
  (clocks, sdc, constrained, exceptions), goals and record had not reported
  after 95 minutes and the run was not completed. On this layout sdc,
  constrained and exceptions passed only in the early run (ideal clocks), and
  clocks passed on the first layout (r03). `runs/signoff.csv`, which the
  record check reads, is not written yet, so the next whole run needs
  `--record`.

- The flow's own extraction reads setup 6.2 ps short on the final layout,
  about 5 ps worse than sign-off's, which meets it. The reservation copies in
  the drain are clocked about 68 ps after the ingress registers that they
  feed, which leaves the I3 loop with little margin.
- Two mutants survive (in `rcu_regs` and `rcu_complete`); both are believed
  to change no output, but no proof was run.
- The pipeline model never grants FIFO 1, and writes to a bank group can wait
  without bound while the compute tile reserves that group in every cycle;
  the interface leaves the drain schedule to the compute tile.
- The block places about 106,500 cells against the planned 85,000: about
  6,200 hold buffers (half of them on input paths, whose minimum delay counts
  from the early clock) and the repair and port buffers come on top of the
  77,832 synthesized cells. The size check passes.
- SRAM timing rests on the typical-only view of `fakeram_256x128`, so every
  figure through an SRAM is an estimate.

## Build

The tools are the installed synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), the open tools of the
machine (OpenROAD, KLayout, Verilator, rumur), and the sign-off command
`signoff`, which judges the block. Only its verdict SIGNOFF PASS signs the
block off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through the sign-off command, then the flow at full size through detailed routing with its checks, the early sign-off and equivalence |
| `make test` | lock, design, bench, mutants and coverage only |
| `make bench` | the twelve bench runs in the simulator |
| `make model` | the two protocol models (outside CI) |
| `make tech` | the seven-layer technology derived from the installed kit |
| `make synth floorplan place cts route final views` | the flow by stage, each with its saved database |
| `make signoff` | every stage to GDS and the views, the project's checks, and the whole sign-off run |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files, and a stage reruns when the content of its inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, the specification with its
  floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and every rule
  seen at them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/models.rst](doc/models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the runs that decided something
- [signoff/pending](signoff/pending): the open sign-off items
