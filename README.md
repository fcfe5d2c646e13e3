# Trailhead-GCR

Trailhead-GCR is the garbage-collection relocation sequencer of a four-channel
SSD controller. It takes the live units of victim blocks on a 64-bit stream,
checks each unit's CRC, sorts it by age into four destination streams, packs
each stream into 4 KB pages in six 512x64 SRAM page buffers, sends full pages to
the program-path ECC encoder when the channel grants a die, and releases each
unit's relocation record to the mapping engine once every page that holds it is
programmed. It is built for IHP SG13G2 at 117.5 MHz (core) and 100 MHz (AHB),
flat, with nine SRAMs in an L-shaped outline.

![Routed design, run 16](runs/place-16.png)

The picture is the final layout of run 16 (cells, filler and macros, the
supply grid hidden). The notch at the southeast corner belongs to the encoder.

## Status

The design is not signed off. Run 16 took it from a fresh clone to GDS and
ran the sign-off command in full on it, and its results are dirty: the routed
layout misses timing and keeps routing shorts over the descriptor table.
Figures come from run 16 (RTL of commit 7adf0b6, flow of commit bcdeb6c) and
its sign-off run, unless the run column says otherwise.

**RTL freeze** is declared at commit 7adf0b6: rtl/ has not changed since, and
a change to it now needs a reason from a report, a review case or a failing
test. The outline was derived at freeze (see Floorplan in doc/spec.rst): die
2536.80 x 1907.56 um (4.839 mm2), notch 1014.72 x 667.65 um, strip 243.14 um.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns, met | -6.86 ns after routing, extracted; -4.76 ns after an ECO trial not in the GDS (missed) | run 16 |
| Hold, both clocks | met | -2.55 ns after routing; repaired in the ECO trial | run 16 |
| Routing | no violation | 682 shorts and spacing violations, all over the descriptor table (missed) | run 16 |
| Antennas | none | 14 nets after one round of diodes (missed) | run 16 |
| Cycles per unit, full load | 66.0 at most | 78.2 (missed) | bench workload |
| Grant to first word | 6 cycles at most | 6 | bench workload |
| Cells | about 31,000 | 36,089 synthesized without ABC buffers (missed) | synthesis of the frozen RTL |
| Utilization over the L core | 50% at the frozen outline | 50.4% | run 16, make check-final |
| Static IR drop per rail | 3% | 0.14% VDD, 0.16% VSS | run 16 sign-off |
| Scan chains | nine, shift through each | all nine pass make scan-shift | run 16 |
| Control outputs after reset | never unknown | make x-check passes | run 16 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 18 of 20 (first draw), 26 of 30 and 19 of 20 (seed 2) | commit 0cb121a |
| Coverage, lines and branches | 90% | 99.87% and 99.80% | commit 0cb121a |

Sign-off of run 16 (`signoff run signoff/gcr.toml -j 8 --record`, flow of
commit bcdeb6c). Every check ran on the final layout. The items that are not
passed stand in signoff/pending with their figures.

| Check | Result |
|---|---|
| lock, design, bench, coverage, mutants, sdc, exceptions | pass |
| size, equiv, placement, parasitics, corners, grid, macros, power | pass on their items (the old pending rows are removed) |
| ir | pass: 0.14% drop on VDD and 0.16% on VSS, fed at the 550 and 528 TopMetal2 crossings |
| structure | open: 9 constant outputs and ahb_htrans[0] unread, not yet under [[allow]] |
| crossings | open: no [[crossing]] entries written yet |
| gatesim | open: core_reset fails on the final netlist, because its scan_en steps shift the stitched chains |
| rtl | open: design.json calls hresetn synchronous |
| antenna | open: 14 nets |
| electrical | open: slew, capacitance and four clock buffers at fanout 16 |
| slack | open: setup -8.54 ns, hold -2.76 ns |
| clocks | open: port skew 1.32 ns, capture clock slew 1.85 ns |
| routing | open: 340 violations over the descriptor table |
| lvs | open: one supply short at a filler and a diode |
| drc | open: 20 markers, 19 of them over the descriptor table |
| record | runs/signoff.csv holds the run's figures, written by `make signoff` (`--record`) |

Own checks on the final database, all run by make signoff: scan shift through
all nine chains passes, the X check passes, the floorplan, utilization and
scan check passes 23 of 23 items (50.4% of the L core), and the strict
antenna deck fails with 180 markers on 36 nets (in signoff/pending).

The verdict was SIGNOFF FAIL, because ten checks that now pass still had
pending rows from milestone 1 and record had no earlier figures. Those rows
are removed and the figures committed, so the same layout stands open on the
twelve checks above. Power on the workload is 106.0 mW.

Closed:
- Specification, interface note, unit interfaces, review table, Murphi models, reference model and the bench with its twelve runs; the bench, mutant and coverage bars pass in CI.
- Frozen RTL with the S3 change: a tail page may go ahead of a head page that waits for its die (84.6 to 78.2 cycles a unit).
- Scan: nine chains stitched by location, each clock gate's flops kept together, none ending on a synchronizer's first stage; scan ports constrained and listed under [[inserted]].
- Clock tree: one tree a clock within the fanout limit of 8, SRAM clocks tapped 0.34 to 0.73 ns ahead, SDC read again after the tree, setup and hold repaired at both corners.
- The flow from a clean checkout to GDS (make signoff), with the sign-off command and the own checks run on its result. Run 16 was restarted from the stage that changed after each of four flow fixes, with the stamps of the unchanged stages carried over, and its final stages were run without the ECO stage, which crashed (see runs/16-first-full-run.rst).
- Static IR drop: 0.16% at most, against 3%.

Open (each stands in signoff/pending with its figure):
- Routing over the descriptor table: global route leaves 32 upright nets over it, and detailed routing shorts them to its obstruction. The table needs a place out of the west column's row (run 16).
- Timing after routing, from the skew that routing round the SRAM columns gives the clock gates' tree (runs 15 and 16) and from the unrepaired route; the ECO stage crashed in run 16 and was fixed after it.
- The ECO stage: run 16's crashed on reading extracted parasitics, and the corrected stage, tried on a copy of the routed database, stopped in detailed routing on non-orthogonal wires of port nets (DRT-1010).
- Clock gates: each page buffer's capture gate drives 715 fF once routed, which gives 1.85 ns of clock slew and the port skew above. The gates need a buffer after them or a stronger cell.
- Crossing entries, [[allow]] entries for the constant outputs, the hresetn entry in design.json, and a core_reset scan step that the stitched netlist can run.
- Review case S3: 78.2 cycles a unit against 66.0. Pages wait out other streams' 2,000-cycle programs with both spare buffers in use.
- The cell count is 16% over 31,000 at STREAMS 4; STREAMS 3 would leave eight SRAMs, not nine.
- The locked limit `cells = 62000` is twice the requirements' 31,000 instances.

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
| `make views` | the hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC (not yet run) |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.
