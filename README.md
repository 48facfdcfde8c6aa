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

**Release 1.3, signed off with the release bars on both configurations,
the ECO layout and the release 1.2 layout, in one fresh clone of commit
7d345b5.**
Release 1.3 adds the first-error register `ERR_FIRST` (APB offset 0x018,
see the *Ulundi-RCU interface*, section First error) as a functional ECO on
the release 1.2 layout, and kills the mutant survivor that release 1.2 left
without a test. `rtl/` and the release's stage scripts stay as released,
and so does the bench but for the survivor's test. `make final` rebuilds
the release 1.2 layout with the same final DEF (MD5
d829e29bebeabec9855ee719de147247), and the patches in `eco/` are applied to
a copy in `build/eco/source`. The ECO stages (`make eco-final`) bring the
changed registers' cones into the released database with every start cell
locked, and `signoff/rcu_eco.toml` signs the result off with the same
locked limits and a [frozen] table against the release 1.2 DEF.

The ECO layout (commit 89a931c, final DEF MD5
631d1340854c16b9301a503f18a08435) ended the whole sign-off run of its
configuration with `--record` in **SIGNOFF PASS** with 29 checks passed
(record [r21](runs/r21_signoff_record.rst)), and the release run, `make
signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 683ca36 with
`build/` empty, rebuilt both layouts with the same checksums and ended its
sign-off in **SIGNOFF PASS** with the release bars, every recorded figure
within 2% (record [r22](runs/r22_release.rst)). The release 1.2
configuration on the rebuilt layout ended its whole run with `--record` in
**SIGNOFF PASS** with 28 checks and the figures of release 1.2 to the last
digit (record [r23](runs/r23_release12_record.rst)), and its release run
in a fresh clone of commit 7d345b5 with `build/` empty rebuilt both layouts
with the same checksums, passed every project check of `make signoff`, and
ended in **SIGNOFF PASS** with the release bars, 29 checks passed and every
recorded figure within 2%; the ECO configuration then passed the release
bars again in the same clone, 30 checks with the lock compared (record
[r24](runs/r24_release.rst)).
`runs/signoff.csv` holds the figures of both configurations. `.ci/run`
passes in a fresh clone of commit 7d345b5 with an empty `HOME` (16 steps
in 27.3 minutes, beside the sign-off run of record r24).

Release 1.2 (layout of commit 1561473) is rebuilt by this checkout, since
`make signoff` builds it before the ECO, or by checking out commit 65a8d86
and running `make signoff`. Release 1.1 (layout of commit 3dc90d6, final DEF
MD5 8969b049b6236c23ef3a0464a6e8c662) is rebuilt by checking out commit
26ade94 and running `make signoff`, and release 1.0 (layout of commit
fba6848, release run on commit 751cd8a) by checking out commit 956bd3e; its
flow ran at 8 layout threads, which that commit's make files pin.
`SIGNOFF_FLAGS=--release` applies the release bars.

Closed:

- `ERR_FIRST` is specified first, and its specification was read against
  the requirements before the patch was written; the findings and their
  tests are rows 27 to 36 of the design review. The reference model and
  the bench gained the register within the twelve existing runs: every kind
  with its port, events in one cycle, the clear swept through the access
  window, each reset alone in mid-traffic at its minimum length, both
  together from a random state, and the first access after each reset.
- On the patched copy the twelve runs pass with 100% of lines and branches,
  the four four-state runs show no unknown control output, and the mutants
  check catches 30 of 30 and 19 of 20 control mutants; no drawn mutant
  survives in the new logic. The rule that a clear keeps an event of its
  own edge cannot be seen at the ports and is proved on the register unit
  (`make eco-proof`), where a copy that drops the event fails.
- Survivor 111 of release 1.2 is killed by a duplicate in the `errors` run
  (record [r19](runs/r19_survivor_111.rst)), and the interface now states
  what a beat checked before its slot's release and written after it does.
- The four four-state runs from an unknown start pass on the routed
  netlists of both layouts as on the RTL, with no unknown control output
  (`make netlist-four-state`, `make eco-netlist-four-state`, record r23);
  a netlist copy with `release_valid` undriven fails.
- The ECO netlist is proved equal to the patched RTL by the equivalence
  checker (`make eco-equiv`) and by sign-off's equiv and rtl checks, and the
  scan shift passes through all 17 chains of it (`make eco-scan-check`).
- [frozen]: ports, pins, pin order, outline and placement unchanged, and the
  clock tree but for the 7 new sinks; 425 cells added, 18 removed, none
  resized or moved, 782 nets rerouted, each within the bound that the plan
  derives (section Functional ECO of release 1.3).
- The hand-off abstract equals release 1.2's, and the Liberty, netlist, SPEF
  and SDC are renewed and read back (`make eco-handoff`).
- The hand-off views of both layouts are written from the kit's
  extraction, as sign-off extracts, and their read-back gives sign-off's
  setup at SS (+14.3 and +12.6 ps in func, where the layout tool's own
  extraction had given -21.7 and -20.6 ps; record r23).
- Every release 1.3 target below is met, and every check of the sign-off
  command passes on the ECO layout and on the rebuilt release 1.2 layout.

Open and weak points:

- `make signoff` now builds both layouts in a make call of its own before
  the project's checks, since under `make -j` from an empty build the checks
  could start ahead of the layout and the scan check found no netlist. The
  release runs of records r22 and r24 made those two calls by hand; the
  target itself was not run from an empty build after the change.
- The hand-off views read +4.1 ps of hold at FF in func on the input path
  from `scan_in[4]`, since they give the ports no driving cell; sign-off,
  with `BUFx4f_ASAP7_75t_L` at every input, reads +6.1 ps at worst.
- The placed cells are 98,942 on the ECO layout and 98,535 on the release
  1.2 layout, over the release 1.2 bound of 97,895 and the aim of 95,000,
  and listed in `signoff/pending`. The ECO adds 407 cells net, of which 121
  are buffers that keep the new loads off the released nets.
- CI took 27.3 minutes in a fresh clone of commit 7d345b5, beside a whole
  sign-off run, inside the 30-minute aim (28.5 minutes at commit 98aac30
  alone, 33 at commit e1c0afe beside a sign-off run). The ECO's steps add
  about 11.5 minutes (its bench, mutants and coverage 5.4, its stages
  through routing 4.1, the release's finish stage 1.3), and the four-state
  runs of the netlist under a minute.
- The router rerouted 782 nets for the 582 whose pins changed, five leaf
  nets of the clock tree among them. The other nets' wiring was not held, so
  the clock arrival at the released registers moved by up to 7.1 ps at SS
  (median 0.1 ps, record [r20](runs/r20_eco_trials.rst)).
- The changed registers were found by simulating both netlists on 65,536
  random words. An end that changed on fewer words would be missed, which
  the equivalence of the ECO netlist would then show.
- The worst setup in the shift mode fell from +438.8 to +224.0 ps, on the
  new crossing into the `ERR_FIRST` flops under the 700 ps maximum delay.
- The port register skew at SS is 30.9 ps against the bar of 35.7 ps.
- The bench sends no beat, descriptor or drain request at edges c1 and c2
  after a core reset. A beat granted after its slot is freed and armed
  again, beats written in the cycle that completes a slot, and duplicates
  with bank conflicts are not tested (record r19).
- Every path through an SRAM, and the power and IR figures, rest on the
  typical-only view of `fakeram_256x128` and are estimates.
- No flat chip-level hold run was made, and the gating and the smaller tree
  of release 1.2 were not tried apart. The four-state runs of the routed
  netlists (`make netlist-four-state`, `make eco-netlist-four-state`) run
  the four reset and register runs with the kit's cell models and no
  timing, so they show unknown values that the logic makes, not those that
  a timing violation would.
- What sign-off's notes say it left out on the ECO layout: the rtl check
  proves all compare points but 5 of 76,058 (`u_regs.dropped_q`), which rest
  on 20,000 random cycles; the DRC deck ran on 141 of the die's 703 windows;
  LVS traces the GDS's metal to the cells' pins with the SRAMs as black
  boxes; the crossings search skips the shift mode.

## Targets and results

Every figure below comes from the release 1.3 ECO layout of commit 89a931c,
judged by the sign-off run with `--record`
([runs/r21_signoff_record.rst](runs/r21_signoff_record.rst)) at commit
5988e49 and reproduced by the release runs of commits 683ca36
([runs/r22_release.rst](runs/r22_release.rst)) and 7d345b5
([runs/r24_release.rst](runs/r24_release.rst)), unless its source says
otherwise. Figures on paths through an SRAM
rest on the typical-only view of `fakeram_256x128` and are estimates, and so
are power and IR drop, which take the SRAM power as 2.0 mW a macro.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 714 ps | slack >= 0 | func +12.6 ps, shift +224.0 ps (TNS 0); TT func +91.1 ps | sign-off `slack` |
| hold at SS and FF | slack >= 0 | FF func +6.1 ps, shift +6.1 ps; SS +15.1 ps; TT +9.7 ps (TNS 0) | sign-off `slack` |
| intake | >= 5.0 beats per cycle | 5.106 | bench `+test=workload` |
| drain rate | >= 5.0 beats per cycle | 5.061 | bench `+test=workload` |
| drain latency, request to row data | <= 9 cycles | 8 | every bench run that drains |
| SLVT share | <= 32% of cells | 9.0% | `make check-slvt` on the ECO DEF |
| static IR drop per rail, 2.0 mW per SRAM | <= 3% | VDD 2.59%, VSS 2.37% (estimate) | sign-off `ir` |
| grid track share M5, M6, M7 | <= 20%, 20%, 30% | 17.8%, 19.7%, 28.0% | `make grid-report` on the ECO DEF |
| geometry above M7 | none | none | sign-off `routing` (top layer M7), `make eco-views-check` |
| DRC, LVS with the kit's decks unmodified | clean | pass | sign-off `drc`, `lvs` |
| die area (outline frozen at RTL freeze) | <= 68,300 um2 | 68,291 um2 (367.632 x 185.760 um) | sign-off `goals` |
| pins | M4 west and east, M5 north | 2,277 on M4, 128 on M5, unchanged | sign-off `frozen`, hand-off LEF |
| port register skew at SS | <= 35.7 ps | 30.9 ps | sign-off `clocks` |
| setup at SS, func (release 1.3 bound) | >= +9.6 ps | +12.6 ps | sign-off `slack` |
| FF hold at sign-off, func and shift (release 1.3 bound) | >= +4.7 ps | +6.1 ps, +6.1 ps | sign-off `slack` |
| logic power at TT in the workload (release 1.3 bound) | <= 66 mW | 64.0 mW | sign-off `power` less the SRAMs |
| start cells moved, resized | 0, 0 | 0, 0 | sign-off `frozen`, `goals` |
| cells added, removed (bounds of the plan) | <= 440, <= 18 | 425, 18 | sign-off `frozen`, `goals` |
| nets rerouted (bound of the plan) | <= 860 | 782 | sign-off `frozen`, `goals` |
| hand-off LEF | equal to release 1.2's | equal | `make eco-views-check` |
| placed cells (release 1.2 bound, aim 95,000) | <= 97,895 | 98,942, missed (pending) | sign-off `placement` |

### Release 1.2 against release 1.3

Release 1.2 from the whole sign-off run with `--record` on the layout of
commit 1561473 (record [r17](runs/r17_signoff_record.rst); record r23 gave
the same figures on the rebuilt layout, with 19 of 20 control mutants and
1.80 s of bench), release 1.3 from that of the ECO configuration on the
layout of commit 89a931c (record r21).

| figure | release 1.2 | release 1.3 |
|---|---|---|
| cells added, removed, resized, moved | | 425, 18, 0, 0 |
| - cone gates, new flops, isolation buffers, repair cells | | 285, 7, 121, 12 |
| nets rerouted | | 782 (582 with changed pins) |
| placed cells | 98,535 | 98,942 |
| setup WNS func SS, TT, FF (ps) | +14.3, +90.8, +126.0 | +12.6, +91.1, +126.9 |
| setup WNS shift SS, TT, FF (ps) | +438.8, +519.7, +562.1 | +224.0, +363.1, +438.9 |
| hold WNS func SS, TT, FF (ps) | +15.1, +9.7, +6.1 | +15.1, +9.7, +6.1 |
| hold WNS shift SS, TT, FF (ps) | +15.1, +9.7, +6.1 | +15.1, +9.7, +6.1 |
| logic power at TT (mW) | 64.3 | 64.0 |
| total power with the SRAMs (mW) | 159.2 | 158.8 |
| port register skew at SS (ps, bar 35.7) | 32.6 | 30.9 |
| static drop VDD, VSS (%) | 2.60, 2.38 | 2.59, 2.37 |
| bench, simulation time of the twelve runs (s) | 2.36 | 2.80 |
| mutants caught, all and control | 30 of 30, 18 of 20 | 30 of 30, 19 of 20 |
| wire length (m), vias | 1.610, 1,439,368 | 1.618, 1,446,316 |
| cell area (um2), utilization (%) | 16,582, 58.4 | 16,615, 58.5 |

![ECO cells](doc/layout_eco.png)

The second picture marks the cells of the change over the SRAM row: the
cones beside the register unit in the north-east, and the isolation buffers
beside the drivers they isolate.

## Build

The tools are the installed synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), the open tools of the
machine (OpenROAD, OpenSTA, KLayout, Verilator, Yosys with SBY, rumur), and
the sign-off command `signoff`, which judges the block. Only its verdict
SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through the sign-off command, the checks' bad cases, then the flow at full size through detailed routing with its checks, the early sign-off and equivalence, and the same for the release 1.3 ECO (its configuration's checks, the register proof, the ECO stages through routing, flow check and equivalence) |
| `make test` | lock, design, bench, mutants and coverage only |
| `make eco-test` | the same on the ECO configuration, with the patched RTL and bench |
| `make bench` | the thirteen bench runs in the simulator |
| `make bench-four-state`, `make netlist-four-state` | the four-state runs from an unknown start (registers and each reset) on the RTL and on the routed netlist with the kit's cell models, each with a bad case that must fail (`-case`) |
| `make model`, `make model-witness` | the two protocol models, and the copy that must reach a grant of FIFO 1 (outside CI) |
| `make mutant-proof` | the proof that survivor 109 changes no output (outside CI, about 16 minutes) |
| `make tech` | the seven-layer technology derived from the installed kit |
| `make synth floorplan place cts route final` | the flow by stage, each with its saved database |
| `make handoff` | the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode), the grid and drop reports, and the read-back of every view |
| `make eco-final`, `make eco-handoff` | the release 1.3 ECO on the release 1.2 database (`eco-source`, `eco-synth`, `eco-cones`, then the stages `patch_netlist`, `patch_timing`, `patch_final`), and its hand-off views read back |
| `make eco-equiv`, `eco-proof`, `eco-scan-check`, `eco-bench`, `eco-four-state`, `eco-arrivals`, `eco-picture` | the ECO's own checks: equivalence with the patched RTL, the proof of `ERR_FIRST`, the scan shift, the bench and four-state runs of the patched copy, the clock arrival at every register before and after, and the pictures |
| `make signoff` | every stage of release 1.2 to GDS, the ECO on it, the hand-off views, the project's checks, and the whole sign-off run of both configurations |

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
