# Trailhead-GCR

Trailhead-GCR is the garbage-collection relocation sequencer of a four-channel
SSD controller. It takes the live units of victim blocks on a 64-bit stream,
checks each unit's CRC, sorts it by age into four destination streams, packs
each stream into 4 KB pages in six 512x64 SRAM page buffers, sends full pages to
the program-path ECC encoder when the channel grants a die, and releases each
unit's relocation record to the mapping engine once every page that holds it is
programmed. It is built for IHP SG13G2 at 117.5 MHz (core) and 100 MHz (AHB),
flat, with nine SRAMs in an L-shaped outline, in two revisions from the same
RTL. The base has the frozen outline. The reduced revision gives a strip
243.14 um high along the south edge of the west leg to the chip.

![Final layout of the base, run 26](runs/layout-26-small.png)

The picture is the base's final layout from run 26, drawn by
scripts/layout_picture.py (make picture RUN=26), with a larger copy in
runs/layout-26.png and the reduced revision in runs/layout-26-reduced.png. The
notch at the southeast corner belongs to the encoder.

## Closure run

Run 26 built commit 4008b6b from a fresh clone with an empty build folder, in
one uninterrupted `make signoff FLOW_CORES=12 SIGNOFF_CORES=12`
(runs/26-clean-closure.rst). The base's verdict is **SIGNOFF OPEN**: every
check of the sign-off command passes, and only the throughput goal stays open
under its pending row, after three measured attempts. Its own checks pass:
scan shift through all nine chains, the X check, the floorplan check on the
final database (23 of 23) and the strict antenna deck (0 markers).

| Revision | Verdict (run 26) | Open |
|---|---|---|
| gcr-base | SIGNOFF OPEN | the throughput goal |
| gcr-reduced | SIGNOFF FAIL | antenna: net13403 at a Metal3 cumulative ratio of 311.58 against 200 after ECO round 5; the throughput goal. Run 27 (commit c5e70c5, from run 26's route) gives SIGNOFF OPEN on the goal alone; its strict antenna deck has 12 markers on one gate |

Two changes since run 23 made this closure. Commit e15e137 gives the antenna
repair its margin on the kit's cumulative metal limits, which
repair_antennas -ratio_margin never lowered (runs/25-antenna-margin.rst); the
strict deck went from 18 markers to none. Commit 4008b6b lets the ECO mend a
driver within 1% of a slew or capacitance limit after the diodes are routed,
since the violator list of report_check_types leaves out a slack inside its
fuzzy zero (run 25 had an SRAM output at 64.89 fF against 64), and repairs
hold once more on round 2's extraction (run 25 signed off at +0.004 ns).

## Release 1.0

Release 1.0 is commit 226d243 (branch release, merged into main). Run 22
built both revisions from one fresh clone with 8 flow threads and `signoff
run -j 8`. The clone was made at commit 18c1f76 and moved forward twice
before the sign-off command ran: to 3d5bbfc, which changes bench cases, notes
and signoff/pending only, and to 226d243 after the reduced revision stopped in
ECO round 3 on a buffer name that the base already held (ODB-0440). The
reduced revision's ECO and the stages after it ran again at 226d243. The
base's layout was made at 18c1f76, whose eco.tcl differs from the release
only in that naming loop, which the base never reaches. runs/22-release.rst
gives each step. Both revisions gave SIGNOFF FAIL, each on one register clock
pin (153.8 and 168.7 ps against 150 at the typical corner). Run 26 supersedes
its figures, and no release has been cut from run 26's commit.

## Status

Nothing is signed off: only SIGNOFF PASS is. Figures name their run; the runs
are described in runs/.

| Target | Specification | Base, run 26 (4008b6b) | Reduced, run 26 (4008b6b) | Base, run 22 (release) | Reduced, run 22 (release) |
|---|---|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns, met | +0.196 ns | +0.173 ns | +0.205 ns | +0.249 ns |
| Hold, every corner | met | +0.020 ns | +0.020 ns | +0.019 ns | +0.020 ns |
| Routing, DRC, LVS | clean | clean | clean | clean | clean |
| Antennas in sign-off | none | none | 1 net over (failed) | none | none |
| Clock-pin slew at the typical corner | 150 ps | 91.9 ps | 106.7 ps | 153.8 ps on 1 of 7,446 pins (missed) | 168.7 ps on 1 of 7,446 pins (missed) |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, fanout 8 | met | met | met | met |
| Cycles per unit, full load | 66.0 at most | 74.98 (missed) | 74.98 (missed) | 74.98 (missed) | 74.98 (missed) |
| Grant to first word | 6 cycles at most | 6 | 6 | 6 | 6 |
| Die area | 4,839,100 um2 base, 4,222,301 um2 reduced | 4,839,098 um2 | 4,222,301 um2 | 4,839,098 um2 | 4,222,301 um2 |
| Cells at synthesis | about 31,000 (an estimate) | 36,356 logic cells, 7,446 registers | the same netlist | the same | the same |
| Utilization of the L core | 50% base, about 55% reduced | 50.9% | 56.0% | 50.8% | 55.9% |
| Static IR drop per rail | 3% | 0.053% | 0.072% | 0.051% | 0.052% |
| Power on the workload | | 93.5 mW | 93.6 mW | 93.4 mW | 93.4 mW |
| Scan chains | nine, shift through each | pass | pass | pass | pass |
| Control outputs after reset | never unknown | make x-check passes | passes | passes | passes |
| Strict antenna deck (own check) | no marker | 0 markers | 22 markers (the failing net's gate, see runs/26-clean-closure.rst) | 8 markers on one gate | 20 markers |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | the same RTL | 29 of 30, 19 of 20 | the same |
| Coverage, lines and branches | 90% | 99.88% and 99.81% | the same RTL | the same | the same |

Own checks, which the sign-off command does not make: `make scan-shift`,
`make x-check`, `make check-final` (floorplan, utilization and scan on the
final database, 23 items), `make antenna-strict`, and for the reduced revision
`make pin-match`. `make views` wrote the 13 hand-off views of the base from
run 26, and of the reduced revision from run 26 too (pin match: 376 kept pins in place, 24 south pins 243.14 um higher, 0 mismatches).

Closed:
- Specification, interface note, unit interfaces, review table, Murphi models, reference model, cycle model and the bench with its twelve runs; the bench, mutant and coverage bars pass in CI.
- Throughput, third attempt (trailing pages, commit e05dbb9): 78.2 to 74.98 cycles a unit on the workload.
- Milestone 3 on the base: every check of the sign-off command passes in run 26, from a clean checkout, from setup, hold and clocks to DRC, LVS, antennas and IR drop, and the own checks pass.
- The strict antenna deck on the base: 0 markers in runs 25 and 26, after the antenna repair's margin reached the cumulative metal limits.
- The ECO stage in six openroad processes (five in run 26): setup on the extraction; slew, capacitance and hold on a second; drivers within 1% of a limit sized or buffered, and hold, on a third; antenna rounds on the routed wires, the second after the same driver fix on a fourth extraction, and a third only where a net still breaks a rule (commit c5e70c5).
- The tree stage: far-sink buffers (registers beyond 200 um, gates beyond 600 um), clock nets split to a fanout of 8, SRAM clock taps. The scan ports are buffered at stitching.
- The reduced revision's flow from the base's final database: outline, rows, grid, pins, Tetris-style legalization with least displacement, tree, repair by buffering and sizing, route, ECO, fill and GDS.
- Hand-off views for each revision and the integration notes (doc/integration.rst).
- The four record-queue mutant survivors of the earlier draws now fail the long_busy or backpressure run.

Open (each stands in signoff/pending with its figure):
- Throughput: 74.98 cycles a unit against 66.0 after three measured attempts (review case S3). A page that waits out another stream's 2,000-cycle program still holds its slot; with 100-cycle programs seeds 1 to 8 give 66.0 to 66.4.
- The reduced revision of run 26 fails sign-off's antenna check on one net: ECO round 5 put two diodes on net13403, and its reroute left Metal3 at 311.58 against 200. Commit c5e70c5 adds round 6, which repairs and routes again only where a net still breaks a rule; on a copy of run 26's reduced database it added one diode and left no violation. Run 27 built the reduced revision at c5e70c5 from run 26's route (not a clean checkout; runs/27-reduced-round6.rst): SIGNOFF OPEN, every check passing and only the throughput goal open, and its strict antenna deck gives 12 markers on one gate at a cumulative 223.04 against 200, which check_antennas does not see; the cause is not found.
- Release 1.0 (run 22) fails on one register clock pin in each revision. Run 26 closes both at a later commit, and no release has been cut from it.
- Mutant survivors without a test: the descriptor table's read-valid register without its reset and the unit stamp captured at every word (first draw), and survivors 13, 19, 23, 28 and 108 of the second draw, each argued in doc/verification.rst as not visible at the ports.
- The RTL's simulation-only checks under `ifdef VERILATOR` in gcr_top and gcr_page_buffer read a +test= plusarg, so other simulators do not run them.
- The requirements' 31,000 instances are an estimate. The measured count, 36,356 logic cells at STREAMS 4, is in the specification with its split by unit.

**RTL freeze** was declared at commit 7adf0b6. The one RTL change after it is
the trailing-pages change of commit e05dbb9, made for the miss of the
throughput goal (review case S3): a page buffer takes a new page's words as
soon as the page in transfer has sent them. The outline was derived at freeze
(see Floorplan in doc/spec.rst): die 2536.80 x 1907.56 um (4.839 mm2), notch
1014.72 x 667.65 um, strip 243.14 um.

The design is one level, so flat timing across a hierarchy does not apply.

## Use

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD-flow-scripts, OpenROAD, KLayout, the IHP SG13G2 PDK, Python 3 with
pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI test command: lock, design and bench, mutants, coverage, model tests, the scan-hold test, and the flow through placement with its checks and the early sign-off |
| `make model` | both Murphi models, each under a minute |
| `make cases` | regenerates tests/cases from model/cases.py |
| `make test-model` | pytest on the model, the cycle model and the committed cases |
| `make test-scan-hold` | the SRAM wrappers keep their contents through scan shift |
| `make lock-bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make coverage` | `signoff run --only coverage` |
| `make synth floorplan place` | the layout flow, each stage redone when its inputs change |
| `make check-floorplan` | the floorplan and scan check on the placed database, and its self-test |
| `make early` | `signoff run --early` on the placed database |
| `make cts grt route eco finish` | the later layout stages, each redone when its inputs change |
| `make route-check` | a capped global route of the CTS database, for congestion alone |
| `make synth-units` | a hierarchical synthesis for the cell count by unit |
| `make signoff` | both revisions, base first: the build to GDS, the sign-off command with `--record`, and the own checks |
| `make signoff-variant VARIANT=reduced` | one revision alone; the reduced one starts from the base's final database |
| `make scan-shift`, `make x-check` | shift through every chain, and the four-state check after reset, on the final netlist (each has a `-selftest` target) |
| `make check-final` | the floorplan, utilization and scan check on the final database |
| `make antenna-strict` | the kit's antenna deck with diodes counted only on the layers that reach them |
| `make pin-match` | the reduced revision's pins against the base's, in chip coordinates, with a self-test |
| `make power-sources` | writes the IR check's feed points into signoff/gcr.sources.toml |
| `make views VARIANT=base` (or `reduced`) | the hand-off views: GDS, LEF abstract, Liberty and SPEF at each corner, netlist, SDC for each mode and a pin table |
| `make picture RUN=N` | the layout picture of the final database, into runs/layout-N.png |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.
