# Trailhead-GCR

Trailhead-GCR is the garbage-collection relocation sequencer of a four-channel
SSD controller. It takes the live units of victim blocks on a 64-bit stream,
checks each unit's CRC, sorts it by age into four destination streams, packs
each stream into 4 KB pages in six 512x64 SRAM page buffers, sends full pages to
the program-path ECC encoder when the channel grants a die, and releases each
unit's relocation record to the mapping engine once every page that holds it is
programmed. It is built for IHP SG13G2 at 117.5 MHz (core) and 100 MHz (AHB),
flat, with nine SRAMs in an L-shaped outline.

![Placed design, run 13](runs/place-13.png)

The picture is the placed database of run 13 (cells and macros, the supply
grid hidden). The notch at the southeast corner belongs to the encoder.

## Status

The design is not signed off. It has been taken through placement, and no
clock tree, routing or GDS exists yet. Figures come from commit 86a34b8 (bench,
mutants, coverage and run 13) unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed setup slack at the slow corner | 8.51 ns, no worse than -0.43 ns at placement | +0.11 ns | run 13 |
| Fabric clock, placed setup slack at the slow corner | 10 ns, no worse than -0.50 ns at placement | +3.08 ns | run 13 |
| Cycles per unit, full load | 66.0 at most | 78.2 (missed) | bench workload, tail pages ahead of their heads |
| Grant to first word | 6 cycles at most | 6 | bench workload |
| Cells | about 31,000 | 36,089 synthesized without ABC buffers (35,392 before tail pages could go first), 41,286 placed (missed) | synthesis of the present RTL, run 13 |
| Utilization, base outline | 50% at the outline derived at freeze | 55.0% of the first outline at placement | run 13 |
| Static IR drop per rail | 3% | not run | |
| Mutants | 26 of 30, 14 of 20 in control | passed on the first draw (27 of 30, 19 of 20); the second draw (seed 2) catches 23 of 30, below its bar | |
| Coverage, lines and branches | 90% from RTL freeze | 99.87% and 99.81% | |

Closed:
- Specification of ports, registers, data formats and resets (doc/interface.rst), the unit interfaces (doc/units.rst), sizing, records, clocks and floorplan (doc/spec.rst), and the review table (doc/design_review.rst).
- Two Murphi models of the record and arbiter rules, run by `make model` (doc/model_check.rst).
- Reference model and the twelve bench cases it generates (model/, tests/cases/), held by pytest.
- Complete RTL of every unit at STREAMS 4, with scan ports, clock gates and the SRAM wrappers.
- Self-checking testbench: `signoff run --only lock,design,bench` passes all twelve runs, and the mutant bars pass.
- SDC by mode, the floorplan generator, power grid and placement flow with setup repair, and the placement and floorplan checks (`make ci-flow`), which pass on run 13 and catch each fault of their self-test.
- Placed setup slack at the slow corner meets on both clocks, inside the bar of 5% of the period (run 13).

Open (each stands in signoff/pending):
- Review case S3: the workload gives 78.2 cycles a unit against 66.0. Most stalls are pages that wait out another stream's 2,000-cycle program with both spare buffers in use. A tail page now goes ahead of a head page that waits for its die (84.6 before), and with a 100-cycle program time the figure is 68.6. The measurements are in doc/verification.rst.
- The synthesized cell count is 16% over 31,000 at STREAMS 4. STREAMS 3 would come nearer but would leave eight SRAMs, not nine.
- The locked limit `cells = 62000` is twice the requirements' 31,000 instances, and is listed in pending.
- Scan chains are not stitched. Clock tree, hold repair, routing, GDS, extraction, DRC, LVS, power and IR drop are not run, and neither are gate-level simulation and equivalence.
- Global route (runs 11 and 12, on an earlier RTL) still overflows by 6,120 tracks, mostly over the PB5 and descriptor table row; the next floorplan change is not run.
- The second mutant draw (seed 2) catches 23 of 30, below the bar of 26. Of its seven survivors, five change no port behaviour that the specification fixes, one needs a run too long for the bench, and one (a synchronizer without reset, seen only in test mode) has no test yet. They are listed in doc/verification.rst.

The design is one level, so flat timing across a hierarchy does not apply.

## Use

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD-flow-scripts, OpenROAD, KLayout, the IHP SG13G2 PDK, Python 3 with
pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI test command: lock, design and bench, mutants, model tests, the scan-hold test, and the flow through placement with its checks and the early sign-off |
| `make model` | both Murphi models, each under a minute |
| `make cases` | regenerates tests/cases from model/cases.py |
| `make test-model` | pytest on the model and the committed cases |
| `make test-scan-hold` | the SRAM wrappers keep their contents through scan shift |
| `make lock-bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make synth floorplan place` | the layout flow, each stage redone when its inputs change |
| `make check-floorplan` | the floorplan and scan check on the placed database, and its self-test |
| `make early` | `signoff run --early` on the placed database |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.
