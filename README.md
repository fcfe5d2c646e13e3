# Trailhead-GCR

Trailhead-GCR is the garbage-collection relocation sequencer of a four-channel
SSD controller. It takes the live units of victim blocks on a 64-bit stream,
checks each unit's CRC, sorts it by age into four destination streams, packs
each stream into 4 KB pages in six 512x64 SRAM page buffers, sends full pages to
the program-path ECC encoder when the channel grants a die, and releases each
unit's relocation record to the mapping engine once every page that holds it is
programmed. It is built for IHP SG13G2 at 117.5 MHz (core) and 100 MHz (AHB),
flat, with nine SRAMs in an L-shaped outline.

No layout exists yet, so there is no layout picture.

## Status

No figure has been measured yet: the table gives the targets and what stands
against each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns | not run | |
| Fabric clock | 10 ns | not run | |
| Cycles per unit, full load | 66.0 at most | not run | bench workload |
| Grant to first word | 6 cycles at most | not run | bench workload |
| Utilization, base outline | 50% | not run | |
| Static IR drop per rail | 3% | not run | |
| Cells | about 31,000 | not counted | |

Closed:
- Specification of ports, registers, data formats and resets (doc/interface.rst) and of the unit interfaces (doc/units.rst).
- Review table with both rounds of findings (doc/design_review.rst).
- Reference model and the twelve bench cases it generates (model/, tests/cases/), held by pytest.

Open (each stands in signoff/pending):
- gcr_arbiter and gcr_record_queue are not written; the Murphi models that come before them are unfinished, so `make model` does not run yet.
- The testbench (tb/) is written but has not run on a complete RTL.
- Constraints by mode and the first flow settings are unrun drafts; the floorplan generator, power grid and floorplan check script are not written.
- Review case S3 (pool stall under full load) is not fixed, and the 66-cycle goal is expected to be missed.
- Not signed off: only the lock check and the model tests run.

## Use

Tools needed: the `signoff` command (the project's sign-off), Yosys with
read_slang, Verilator, OpenROAD-flow-scripts, the IHP SG13G2 PDK, Python 3 with
pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI test command: the lock check and the model tests |
| `make cases` | regenerates tests/cases from model/cases.py |
| `make test-model` | pytest on the model and the committed cases |
| `make lock-bench` | `signoff run --only lock,design,bench` (needs the complete RTL) |

CI runs `.ci/run`, which installs pytest and runs `make ci`.
