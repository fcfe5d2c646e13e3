# Trailhead-GCR

Trailhead-GCR is the garbage-collection relocation sequencer of a four-channel
SSD controller. It takes the live units of victim blocks on a 64-bit stream,
checks each unit's CRC, sorts it by age into four destination streams, packs
each stream into 4 KB pages in six 512x64 SRAM page buffers, sends full pages to
the program-path ECC encoder when the channel grants a die, and releases each
unit's relocation record to the mapping engine once every page that holds it is
programmed. It is built for IHP SG13G2 at 117.5 MHz (core) and 100 MHz (AHB),
flat, with nine SRAMs in an L-shaped outline.

![Final layout, run 19](runs/layout-19-small.png)

The picture is the final layout of run 19, drawn by scripts/layout_picture.py
(make picture RUN=19) from its 6_final.odb, with a larger copy in
runs/layout-19.png. The notch at the southeast corner belongs to the encoder,
and the strip along the south edge of the west leg goes to a neighbour in the
reduced revision.

## Status

The design is not signed off. Run 19 built commit efe9c89 from a fresh clone
to GDS with make signoff in one pass and ran the sign-off command in full and
the own checks on it. Routing, DRC and LVS are clean; setup misses by 0.155 ns
on three endpoints, and antenna, slew, capacitance and clock slew items stay
open. Figures come from run 19 and its sign-off unless the run column says
otherwise.

**RTL freeze** is declared at commit 7adf0b6: rtl/ has not changed since, and
a change to it now needs a reason from a report, a review case or a failing
test. The outline was derived at freeze (see Floorplan in doc/spec.rst): die
2536.80 x 1907.56 um (4.839 mm2), notch 1014.72 x 667.65 um, strip 243.14 um.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns, met | -0.155 ns on 3 of 15,395 endpoints (missed) | run 19 sign-off |
| Hold, every corner | met | +0.005 ns | run 19 sign-off |
| Routing, DRC, LVS | clean | clean | run 19 sign-off |
| Antennas | none | 39 nets in sign-off, 534 markers in the strict deck (missed) | run 19 |
| Cycles per unit, full load | 66.0 at most | 78.2 (missed) | bench workload |
| Grant to first word | 6 cycles at most | 6 | bench workload |
| Cells | about 31,000 | 36,078 logic cells (missed) | run 19 sign-off |
| Utilization over the L core | 50% at the frozen outline | 50.5% | run 19, make check-final |
| Static IR drop per rail | 3% | 0.06% | run 19 sign-off |
| Power on the workload | | 94.2 mW | run 19 sign-off |
| Scan chains | nine, shift through each | all nine pass make scan-shift | run 19 |
| Control outputs after reset | never unknown | make x-check passes | run 19 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 18 of 20 (first draw), 26 of 30 and 19 of 20 (seed 2) | run 19 sign-off and commit 583b942 |
| Coverage, lines and branches | 90% | 99.87% and 99.80% | run 19 sign-off |

Sign-off of run 19 (`signoff run signoff/gcr.toml -j 8 --record`). Its verdict
was SIGNOFF FAIL only because the pending rows of routing, DRC and LVS had
nothing left under them; those rows are removed, so the same layout stands
open on the items below.

| Check | Result |
|---|---|
| lock, design, size, structure, bench, placement, crossings, equiv, grid, coverage, parasitics, corners, constrained, exceptions, sdc, macros, power, gatesim, rtl, ir, mutants | pass |
| routing, drc, lvs | clean |
| slack | open: setup -0.155 ns (3 endpoints, record queue); hold met |
| clocks | open: clock slew 265 ps on 2 pins; port skew met |
| electrical | open: 30 slew and 18 capacitance pins over, on nets that the ECO buffered |
| antenna | open: 39 nets, from the ECO's reroute |
| goals | open: 78.2 cycles a unit against 66.0 |
| record | runs/signoff.csv holds the run's figures |

Closed:
- Specification, interface note, unit interfaces, review table, Murphi models, reference model and the bench with its twelve runs; the bench, mutant and coverage bars pass in CI.
- Frozen RTL with the S3 change: a tail page may go ahead of a head page that waits for its die (84.6 to 78.2 cycles a unit).
- Scan: nine chains stitched by location, each clock gate's flops kept together, none ending on a synchronizer's first stage. The bench measures the chains on a netlist and shifts them round at its scan steps, so every run passes on both netlists.
- Crossing and [[allow]] entries; hresetn is an asynchronous reset in design.json.
- Floorplan: the descriptor table hangs a row below the west record SRAM. Global route has no overflow (310 tracks in run 16).
- Clock tree built without the builder's obstruction moves, SRAM clocks tapped 0.39 to 0.63 ns ahead, SDC read again after the tree.
- Repair at global route and an ECO stage on the routed database (runs 17 to 19).
- The flow from a clean checkout to GDS in one pass (make signoff, run 19).

Open (each stands in signoff/pending with its figure):
- Setup -0.155 ns on three record-queue endpoints.
- 39 antenna nets and 534 strict-deck markers, from the ECO's reroute, which has no antenna repair because repair_antennas stopped on GRT-0232 there.
- 30 slew and 18 capacitance pins over the limits, on buffers that the ECO adds without an estimate.
- Clock slew of 265 ps on two register clock pins.
- Review case S3: 78.2 cycles a unit against 66.0.
- The cell count is 16% over 31,000 at STREAMS 4; STREAMS 3 would leave eight SRAMs, not nine.
- The locked limit `cells = 62000` is twice the requirements' 31,000 instances.
- make views has not been run.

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
| `make test-model` | pytest on the model and the committed cases |
| `make test-scan-hold` | the SRAM wrappers keep their contents through scan shift |
| `make lock-bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make synth floorplan place` | the layout flow, each stage redone when its inputs change |
| `make check-floorplan` | the floorplan and scan check on the placed database, and its self-test |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | `signoff run --only coverage` |
| `make cts grt route eco finish` | the later layout stages, each redone when its inputs change |
| `make route-check` | a capped global route of the CTS database, for congestion alone |
| `make signoff` | the full build to GDS, the sign-off command with `--record`, and the own checks below |
| `make scan-shift`, `make x-check` | shift through every chain, and the four-state check after reset, on the final netlist (each has a `-selftest` target) |
| `make check-final` | the floorplan, utilization and scan check on the final database |
| `make antenna-strict` | the kit's antenna deck with diodes counted only on the layers that reach them |
| `make power-sources` | writes the IR check's feed points into signoff/gcr.sources.toml |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty and SPEF at each corner, netlist, SDC for each mode and a pin table (run on run 19's results only) |
| `make picture RUN=N` | the layout picture of the final database, into runs/layout-N.png |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.
