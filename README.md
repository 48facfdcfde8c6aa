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

**Release 1.2, signed off with the release bars.** Release 1.2 is release
1.1 with the clock power taken at its cause and the hold margin won back at
its cause. The RTL gates the clock of two groups of registers that took a
clock in every cycle, the tree may use smaller SLVT buffers, and the flow's
last stage repairs on the parasitics that sign-off reads. Its layout (commit
1561473, final DEF MD5 d829e29bebeabec9855ee719de147247) ended the whole
sign-off run with `--record` in **SIGNOFF PASS** with 28 checks passed
(record [r17](runs/r17_signoff_record.rst)), and `runs/signoff.csv` holds
that run's figures. The release run, `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of commit 5bfa789 with `build/` empty, rebuilt the same
layout and ended in **SIGNOFF PASS** with 29 checks passed, the record
check finding every figure of `runs/signoff.csv` within 2% (record
[r18](runs/r18_release.rst)). The figures below are those of both runs,
which agree. `.ci/run` passes in a fresh clone of commit ee19bd6.

Release 1.1 (layout of commit 3dc90d6, final DEF MD5
8969b049b6236c23ef3a0464a6e8c662) is rebuilt by checking out commit 26ade94
and running `make signoff` (`SIGNOFF_FLAGS=--release` for the release
bars). Release 1.0 (layout of commit fba6848, release run on commit
751cd8a) is rebuilt by checking out commit 956bd3e and running `make
signoff`; its flow ran at 8 layout threads, which that commit's make files
pin.

Closed:

- RTL at `NUM_BANKS` = 16, changed after the freeze once, in commit 2a19600,
  for the clock gating that record [r11](runs/r11_breakdown.rst) found to be
  the largest power saving, with nothing changed at the ports. The thirteen
  bench runs of the released testbench pass unchanged, with 100% of lines
  and branches covered. The change was read against the requirements before
  it was written, and its findings are rows 19 to 26 of the design review.
- The two protocol models find no error, and the pipeline model reaches a
  grant of FIFO 1 (`make model-witness`).
- The drain schedule that the compute tile must keep (at most two requests
  in a row to one bank group) bounds a write's wait at 23 cycles, which the
  bench measures and asserts (the *Ulundi-RCU interface*, section Drain
  schedule).
- Every check of the sign-off command passes on the release 1.2 layout, among them setup and hold in both modes at SS, TT and FF, IR drop, DRC, LVS, routing, crossings, electrical, clocks with the port register skew, constraints, exceptions and goals.
- Logic power of the workload at TT is 64.3 mW, under the release 1.2
  bound of 66 mW (72.9 mW in release 1.1), and FF hold at sign-off is
  +6.1 ps in func and +6.1 ps in shift, over the
  bound of +4.7 ps (+2.3 ps in release 1.1), from the trials of record
  [r16](runs/r16_release12_trials.rst).
- The flow's last stage extracts the routed block as sign-off does and
  repairs on that SPEF, so its hold and setup margins are derived from the
  release targets and the timers' difference (record
  [r15](runs/r15_extraction.rst), the *Ulundi-RCU plan*, section Clock tree
  and hold), in place of a blanket 14 ps.
- The hand-off views are built and read back by `make handoff`.

Open and weak points:

- The placed cells are 98,535, over the release 1.2 bound of 97,895 and the
  aim of 95,000, after three layout trials (record r16), and listed in
  `signoff/pending`. The 40 new clock gates take 254 more tree buffers, and
  the new paths from the ungated I0 registers into the gated I1 registers
  take 497 hold buffers.
- The release run of release 1.2 left a new survivor 111
  (`slot_armed[s] & ~arm_q[s]` stuck at 1 in the counting term of one
  completion counter). A duplicate beat index can complete a slot while
  another beat of the tile is still on its way, and that beat's grant then
  reaches a released slot. The `errors` run now sends that sequence and
  fails on the mutant (record [r19](runs/r19_survivor_111.rst),
  `make bench-mutant-case`). Survivor 109 (111 in release 1.1) is proved to
  change no output (`make mutant-proof`).
- The port register skew at SS is 32.6 ps against the bar of 35.7 ps
  (19.0 ps in release 1.1). The input registers now sit ahead of the mean
  clock arrival, which saves hold buffers on the input paths, and
  `i0_tag[14]` of port 3 is the earliest. A tree change that moves the port
  registers by 3 ps more would fail the clocks check.
- The mutants check caught 18 of 20 control mutants (90%, at least 70%) in
  the release run of release 1.2, and catches 19 of 20 with the bench of
  record r19.
- Every path through an SRAM, and the power and IR figures, rest on the
  typical-only view of `fakeram_256x128` and are estimates.
- A chip that times the block flat, with its own clock driver and
  neighbours, may read the block's hold margin a few picoseconds lower than
  the block alone does. No flat chip-level run was made here, and the
  integration notes ask the chip to check hold inside the block at FF.
- The gating and the smaller tree were not tried apart, so their shares of
  the power saving are not known. A four-state run of the routed netlist was
  not made; the bench's four-state runs are on the RTL, and sign-off's
  netlist runs start from random and all-one states.
- The pipeline model checks the write-wait bound at 2 ports only, and the
  bench at 8.
- What sign-off's notes say it left out on the release layout: the rtl
  check proves all compare points but 5 of 76,037 (`u_regs.dropped_q`),
  which rest on 20,000 random cycles; the DRC deck runs on 141 of the die's
  703 windows in a sign-off run, and runs of the drc check alone with
  `--seed` 2, 3 and 4 passed on others, so 334 of the 703 windows are
  checked in all and the rest are not (`scripts/drc_windows.py`, record
  r17);
  LVS traces the GDS's metal to the cells' pins, since the kit has no LVS
  deck, and takes the SRAMs as black boxes; the crossings search skips the
  shift mode, which only shifts the scan chains.

## Targets and results

Every figure below comes from the release 1.2 layout of commit 1561473,
judged by the sign-off run with `--record`
([runs/r17_signoff_record.rst](runs/r17_signoff_record.rst)) and reproduced
by the release run of commit 5bfa789
([runs/r18_release.rst](runs/r18_release.rst)), unless its source says
otherwise. Figures on paths through an SRAM rest on the
typical-only view of `fakeram_256x128` and are estimates, and so are power
and IR drop, which take the SRAM power as 2.0 mW a macro.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 714 ps | slack >= 0 | func +14.3 ps, shift +438.8 ps (TNS 0); TT func +90.8 ps | sign-off `slack` |
| hold at SS and FF | slack >= 0 | FF func +6.1 ps, shift +6.1 ps; SS +15.1 ps; TT +9.7 ps (TNS 0) | sign-off `slack` |
| intake | >= 5.0 beats per cycle | 5.106 | bench `+test=workload` |
| drain rate | >= 5.0 beats per cycle | 5.061 | bench `+test=workload` |
| drain latency, request to row data | <= 9 cycles | 8 | every bench run that drains |
| SLVT share | <= 32% of cells | 8.9% | `make check-slvt` on the final DEF |
| static IR drop per rail, 2.0 mW per SRAM | <= 3% | VDD 2.60%, VSS 2.38% (estimate) | sign-off `ir` |
| grid track share M5, M6, M7 | <= 20%, 20%, 30% | 17.8%, 19.7%, 28.0% | `make grid-report` |
| geometry above M7 | none | none | sign-off `routing` (top layer M7), `make views-check` |
| DRC, LVS with the kit's decks unmodified | clean | pass | sign-off `drc`, `lvs` |
| die area (outline frozen at RTL freeze) | <= 68,300 um2 | 68,291 um2 (367.632 x 185.760 um) | sign-off `goals` |
| pins | M4 west and east, M5 north | 2,277 on M4, 128 on M5 | `make check-floorplan`, hand-off LEF |
| port register skew at SS | <= 35.7 ps | 32.6 ps | sign-off `clocks` |
| logic power at TT in the workload (release 1.2 bound) | <= 66 mW | 64.3 mW | sign-off `power` less the SRAMs |
| FF hold at sign-off, func and shift (release 1.2 bound) | >= +4.7 ps | +6.1 ps, +6.1 ps | sign-off `slack` |
| setup at SS, func (release 1.2 bound) | >= +9.6 ps | +14.3 ps | sign-off `slack` |
| placed cells (release 1.2 bound, aim 95,000) | <= 97,895 | 98,535, missed (pending) | flow report, sign-off `placement` |

### Release 1.1 against release 1.2

Both columns come from whole sign-off runs with `--record`: release 1.1 from
record [r13](runs/r13_signoff_record.rst) on the layout of commit 3dc90d6,
release 1.2 from record [r17](runs/r17_signoff_record.rst) on the layout of
commit 1561473. The cell groups come from `scripts/breakdown.py stages` on
the final layouts, the logic power groups from `scripts/breakdown.py power`
on sign-off's power of each instance, and the clock gates and gated flops
from the final netlists.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| placed cells | 97,895 | 98,535 |
| - synthesized logic, flops and clock gates | 75,497 | 73,806 |
| - setup and design repair, rebuilt logic | 15,250 | 16,916 |
| - port buffers and delay cells | 2,253 | 2,270 |
| - clock tree and SRAM clock taps | 2,655 | 2,909 |
| - hold buffers | 2,240 | 2,634 |
| cell area (um2) | 17,137 | 16,582 |
| clock gates, gated flops | 177, 18,760 | 217, 20,632 |
| logic power at TT (mW) | 72.9 | 64.3 |
| - clock tree | 17.8 | 12.6 |
| - flops | 26.3 | 24.2 |
| - repair buffers | 14.4 | 13.1 |
| - port buffers | 1.4 | 1.5 |
| - hold buffers | 0.4 | 0.5 |
| - logic, clock gates and SRAM taps | 12.6 | 12.4 |
| total power with the SRAMs (mW) | 167.7 | 159.2 |
| setup WNS func SS, TT, FF (ps) | +9.6, +105.8, +142.8 | +14.3, +90.8, +126.0 |
| setup WNS shift SS, TT, FF (ps) | +401.9, +494.3, +545.4 | +438.8, +519.7, +562.1 |
| hold WNS func SS, TT, FF (ps) | +25.1, +17.0, +2.3 | +15.1, +9.7, +6.1 |
| hold WNS shift SS, TT, FF (ps) | +25.1, +17.0, +2.3 | +15.1, +9.7, +6.1 |
| port register skew at SS (ps, bar 35.7) | 19.0 | 32.6 |
| static drop VDD, VSS (%) | 2.58, 2.73 | 2.60, 2.38 |
| wire length (m), vias | 1.618, 1,486,956 | 1.610, 1,439,368 |
| utilization (%) | 59.3 | 58.4 |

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
| `make mutant-proof` | the proof that survivor 109 changes no output (outside CI, about 16 minutes) |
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
