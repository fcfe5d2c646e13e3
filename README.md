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

![Final layout of the base, run 29](runs/layout-29-small.png)

The picture is the base's final layout from run 29, drawn by
scripts/layout_picture.py (make picture RUN=29), with a larger copy in
runs/layout-29.png and the reduced revision in runs/layout-29-reduced.png. The
notch at the southeast corner belongs to the encoder.

## Release 1.2

Release 1.2 adds CTRL[1], CLEAR_ERRORS, which clears the four error counters
(doc/interface.rst, Registers). It is a functional ECO on release 1.1's
databases, made by scripts from the RTL and bench patch in eco/, and
release 1.1 stays buildable exactly as it was released. The tag release-1.2
(d226dc5, run 30) left gcr-reduced-eco failing on one hclk register clock
pin. Release 1.2.1 (tag release-1.2.1, e5ded58, run 31) added a clock stage
to the reduced ECO revision, which splits that leaf net, and a bench step for
a pair of strays in the cycle of a clear. Its gcr-base-eco missed the
floorplan check's utilization band: 52.04% of the L core against 48 to 52%
(run 31's record gave 52.06%, from rounded areas). Release 1.2.2 (tag release-1.2.2, b430df4) makes the
patch smaller: nets of the new cones that Yosys's SAT solver proves equal to
a net of the release, or to its complement, join that net instead of being
copied, within the fanout limit of 8, and single-load synthesis buffers
behind a copied gate are left out. The patch falls from 1,074 added and 300
removed cells to 762 and 258.

Run 32 built both ECO revisions again in a clone whose build folder was a
copy of run 31's, so release 1.1's stages found their inputs unchanged and
ran nothing. The first two attempts were stopped in the ECO's route stage
(runs/32-eco-patch-area.rst), and the third ran from the patch on at commit
11337f5, with 12 flow threads for base-eco, 8 for the reduced revision and 6
for each sign-off command.

| Revision | Verdict (run 32) | Open |
|---|---|---|
| gcr-base-eco | SIGNOFF OPEN | the throughput goal |
| gcr-reduced-eco | SIGNOFF OPEN | the throughput goal |

| Figure (run 32) | gcr-base-eco | gcr-reduced-eco |
|---|---|---|
| Setup, slow corner | +0.303 ns | +0.490 ns |
| Hold, every corner | +0.018 ns | +0.056 ns |
| Worst data transition, slow corner | 0.832 ns | 0.675 ns |
| Clock-pin slew, typical corner | 99.1 ps | 121.3 ps |
| Port skew, clk and hclk, slow corner | 0.361 and 0.338 ns | 0.349 and 0.392 ns |
| Static IR drop | 0.041% | 0.044% |
| Power on the workload | 93.1 mW | 93.4 mW |
| Utilization of the L core (own check) | 51.99% (band 48 to 52%) | 57.4% (band 52 to 58%) |
| Cells added, removed, moved, resized against the start | 762, 258, 0, 0 | logic kept against base-eco (515 added, 58 removed, 454 resized by the reduced flow) |
| equiv, rtl, frozen | pass | pass |
| Scan shift, X check, strict antenna deck | pass, pass, 0 markers | pass, pass, 0 markers; pin match 376 kept, 24 south, 0 mismatches |

The reduced ECO revision's clock stage split clknet_leaf_1_clk, whose two
clock gates read 333.6 ps at the typical corner, and the worst clock load then
read 127.5 ps. No hclk leaf was over 140 ps in run 32, so hclk's port skew is
0.392 ns (0.462 in run 31, where the stage split an hclk leaf).

gcr-base-eco's worst setup path is now the ECO's own: u_regs.counter[66] to
u_regs.counter[95], along a counter's carry chain, at +0.303 ns. Round 2's
area recovery on the new cells (repair_timing -recover_power at a 0.1 ns
margin) took it there from +0.32 ns.

Run 33 built release 1.1 and both ECO revisions again, from a fresh clone
with an empty build folder, at b430df4 for the release's stages and 7f771ba
(a change to the stage stamps alone) from the ECO on. gcr-base,
gcr-base-eco and gcr-reduced-eco gave SIGNOFF OPEN on the throughput goal
alone, with run 29's and run 32's figures to the last digit that sign-off
records, and every own check passed (runs/33-clean-release-1.2.2.rst). So
did gcr-reduced, with run 29's figures.

runs/layout-32-base-eco.png is gcr-base-eco's final layout from run 32.
`make views` for each ECO revision (what `make eco-views` runs) wrote its 13
views in run 32. Their pin tables and LEFs equal release 1.1's byte for
byte, and the Liberty models have the same pins and arcs. Each Liberty view
is written in a session with its corner alone, and the fast view's
clock-to-output at the smallest load is below the slow view's: 0.555 against
1.180 ns on gcr-base-eco, 0.521 against 1.136 ns on gcr-reduced-eco.

The patch's bench passes 16 of 16 items, mutants 29 of 30 and 19 of 20 in
control (the release's two survivors), and coverage 1,605 of 1,607 lines and
539 of 540 branches (gcr-base-eco's sign-off in run 32). The branch missed
is the AHB front end's default state, as in the release.

## Release 1.1

Release 1.1 is commit b92d8c8 (tag release-1.1). Run 29 built it from a fresh
clone with an empty build folder, in one uninterrupted `make signoff
FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6` that took 2 h 40 min
(runs/29-release-1.1.rst gives each stage's time). `make views` then wrote
the hand-off views of both revisions from that run's databases. Run 31 built
both revisions again from an empty build folder, at the later commits that
leave every release stage's inputs unchanged, and both sign-off commands gave
SIGNOFF OPEN with run 29's figures.

| Revision | Verdict (run 29) | Open |
|---|---|---|
| gcr-base | SIGNOFF OPEN | the throughput goal |
| gcr-reduced | SIGNOFF OPEN | the throughput goal |

Every check of the sign-off command passes on the base, and its own checks
pass: scan shift through all nine chains, the X check, the floorplan check on
the final database (24 of 24) and the strict antenna deck (0 markers).
The same holds for the reduced revision, whose own checks add the pin match
(376 kept pins in place, 24 south pins 243.14 um higher, 0 mismatches). Both
strict decks give 0 markers, so signoff/pending holds only the throughput
goal's rows.

Since release 1.0 and the closure of run 26, the release fixes what a review
of runs 26 and 27 found (runs/28-transition-limit.rst, runs/29-release-1.1.rst):

* A transition limit of 0.85 ns, a tenth of the clk period, in the SDC of
  every mode. The worst data pin at the slow corner went from 2.35 ns (run
  26) to 0.83 ns.
* The flow's layer RC is fitted to the extraction. The platform gave Metal5
  less than half of its capacitance. Global route now ends within 0.04 ns of
  the first extraction (+0.21 against +0.25 ns), and ECO round 1 routed 189
  nets again, against 421 in run 26.
* Output port buffers at their pins, SRAM capture registers beside their
  pins, and the record SRAMs in the order of the bits they feed, each found by
  its exact name.
* The flow's SRAM abstracts count the SRAMs' own wiring in the antenna ratio,
  which check_antennas left out.
* ECO repairs inside the incremental global route, a check for nets without
  wires, and a repeater halfway along a clock net that is routed round a
  column of SRAMs.
* The own checks run beside the sign-off command, and every stage's time is
  recorded.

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
pin (153.8 and 168.7 ps against 150 at the typical corner). Release 1.1
supersedes it.

## Status

Nothing is signed off: only SIGNOFF PASS is. Every figure below comes from run
29 (commit b92d8c8, release 1.1), and run 31 (commits 90da7cf to 25aa2c7)
gave the same figures, as did run 33 (b430df4); the runs are
described in runs/.

| Target | Specification | Base | Reduced |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns, met | +0.322 ns | +0.542 ns |
| Hold, every corner | met | +0.021 ns | +0.022 ns |
| Routing, DRC, LVS | clean | clean | clean |
| Antennas in sign-off | none | none | none |
| Clock-pin slew at the typical corner | 150 ps | 99.1 ps | 99.4 ps |
| Port skew, clk, slow corner | 0.5 ns | 0.361 ns | 0.222 ns |
| Data transition at the slow corner | 0.85 ns (SDC) | 0.832 ns worst | 0.729 ns worst (clkbuf_regs_0_clk/A) |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, fanout 8 | met | met |
| Cycles per unit, full load | 66.0 at most | 74.98 (missed) | 74.98 (missed) |
| Grant to first word | 6 cycles at most | 6 | 6 |
| Die area | 4,839,100 um2 base, 4,222,301 um2 reduced | 4,839,098 um2 | 4,222,301 um2 |
| Cells at synthesis | about 31,000 (an estimate) | 36,356 logic cells, 7,446 registers | the same netlist |
| Utilization of the L core | 50% base, about 55% reduced | 51.9% | 57.1% |
| Static IR drop per rail | 3% | 0.041% | 0.043% |
| Power on the workload | | 93.1 mW | 93.3 mW |
| Scan chains | nine, shift through each | pass | pass |
| Control outputs after reset | never unknown | make x-check passes | passes |
| Strict antenna deck (own check) | no marker | 0 markers | 0 markers |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | the same RTL |
| Coverage, lines and branches | 90% | 99.88% and 99.81% | the same RTL |

Own checks, which the sign-off command does not make: `make scan-shift`,
`make x-check`, `make check-final` (floorplan, utilization and scan on the
final database, 24 items), `make antenna-strict`, and for the reduced revision
`make pin-match`. `make views` wrote the 13 hand-off views of each revision
from run 29 (pin match of the reduced revision: 376 kept pins in place, 24 south pins 243.14 um higher, 0 mismatches).

Closed:
- Specification, interface note, unit interfaces, review table, Murphi models, reference model, cycle model and the bench with its twelve runs; the bench, mutant and coverage bars pass in CI.
- Throughput, third attempt (trailing pages, commit e05dbb9): 78.2 to 74.98 cycles a unit on the workload.
- Milestone 3 on the base: every check of the sign-off command passes in run 29, from a clean checkout, and the own checks pass.
- The review of runs 26 and 27: the strict deck's pending row, the cause of the deck's disagreement with check_antennas, the layer RC model, the transition limit, the worst setup path of run 28, the descriptor stamps and the record SRAMs' order. runs/29-release-1.1.rst gives each with its figures.
- The CLEAR_ERRORS ECO (release 1.2.2, issue 16): the patch with its bench steps, a stray pair in the cycle of a clear among them, the register search, the cone copy onto release 1.1's base with joins proved by SAT and held to the fanout limit, the ECO's three routing rounds, the reduced ECO revision with its clock stage, both sign-off configurations with [frozen] tables and patch-size goals, eco-signoff and eco-views. In run 32 gcr-base-eco and gcr-reduced-eco give SIGNOFF OPEN on the throughput goal alone, and gcr-base-eco's floorplan check passes at 51.99% of the L core.
- Stage stamps name the ECO's patched RTL files relative to the checkout (7f771ba), so a checkout at another path finds base-eco's stages current; run 33's record gives the check.
- The ECO stage in six openroad processes: setup on the extraction; slew, capacitance and hold on a second; drivers within 1% of a limit sized or buffered, clock nets over the limit repeated (not yet needed in a run), and hold, on a third; antenna rounds on the routed wires, the second after the same driver fix and hold repair on a fourth extraction, and a third only where a net still breaks a rule. Every round stops on a net without wires.
- The tree stage: far-sink buffers (registers beyond 200 um, gates beyond 600 um), clock nets split to a fanout of 8, SRAM clock taps. The scan ports are buffered at stitching.
- The reduced revision's flow from the base's final database: outline, rows, grid, pins, Tetris-style legalization with least displacement, tree, repair by buffering and sizing, route, ECO, fill and GDS.
- Hand-off views for each revision and the integration notes (doc/integration.rst).
- The four record-queue mutant survivors of the earlier draws now fail the long_busy or backpressure run.

Open (an item that fails a check stands in signoff/pending with its figure):
- Throughput: 74.98 cycles a unit against 66.0 after three measured attempts (review case S3). A page that waits out another stream's 2,000-cycle program still holds its slot; with 100-cycle programs seeds 1 to 8 give 66.0 to 66.4.
- gcr-base-eco's utilization is 51.99% of the L core, about 520 um2 of cells under the band's 52%, so a further ECO on this outline has almost no room. The patch still copies each counter's incrementers whole, since the patched RTL's adders have no equal in the release's logic.
- Nothing in the reduced ECO revision's clock stage holds a port register's arrival. In run 31 its split of an hclk leaf delayed the core reset synchronizer and took hclk's port skew to 0.462 ns against 0.5; in run 32 it split only a clk leaf, and hclk's port skew is 0.392 ns.
- The worst setup path of run 29 (+0.322 ns, stream 3's pad_active to crc[7]) crosses the 400 um between its ends four times, and its capture registers, on a gated clock, are clocked 0.5 ns before its launch register. Neither cause is fixed.
- The channel between the SRAM columns is full, so nets from corridor A to corridor B are routed round a column (up to 2,400 um for a 560 um span). The flow repairs them, and global route sees the detours, but the floorplan was not changed.
- Mutant survivors without a test: the descriptor table's read-valid register without its reset and the unit stamp captured at every word (first draw), and survivors 13, 19, 23, 28 and 108 of the second draw, each argued in doc/verification.rst as not visible at the ports. The specification now says what the stored stamps are for.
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
| `make ci` | the CI test command: lock, design and bench, mutants, coverage, model tests, the scan-hold test, the same bench checks on the CLEAR_ERRORS patch, and the flow through placement with its checks and the early sign-off |
| `make model` | both Murphi models, each under a minute |
| `make cases` | regenerates tests/cases from model/cases.py |
| `make test-model` | pytest on the model, the cycle model and the committed cases |
| `make test-scan-hold` | the SRAM wrappers keep their contents through scan shift |
| `make lock-bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make coverage` | `signoff run --only coverage` |
| `make synth floorplan place` | the layout flow, each stage redone when its inputs change (`make sram-lefs` writes the flow's SRAM abstracts first) |
| `make check-floorplan` | the floorplan and scan check on the placed database, and its self-test |
| `make early` | `signoff run --early` on the placed database |
| `make cts grt route eco finish` | the later layout stages, each redone when its inputs change |
| `make route-check` | a capped global route of the CTS database, for congestion alone |
| `make synth-units` | a hierarchical synthesis for the cell count by unit |
| `make signoff` | both revisions: the base to GDS, then the base's sign-off command (with `--record`) and own checks beside the reduced revision's flow, then the reduced revision's; stage times go to build/stage-times.txt |
| `make signoff-variant VARIANT=reduced` | one revision alone; the reduced one starts from the base's final database |
| `make scan-shift`, `make x-check` | shift through every chain, and the four-state check after reset, on the final netlist (each has a `-selftest` target) |
| `make check-final` | the floorplan, utilization and scan check on the final database |
| `make antenna-strict` | the kit's antenna deck with diodes counted only on the layers that reach them |
| `make pin-match` | the reduced revision's pins against the base's, in chip coordinates, with a self-test |
| `make power-sources` | writes the IR check's feed points into signoff/gcr.sources.toml |
| `make views VARIANT=base` (or `reduced`) | the hand-off views: GDS, LEF abstract, Liberty and SPEF at each corner, netlist, SDC for each mode and a pin table |
| `make picture RUN=N` | the layout picture of the final database, into runs/layout-N.png |
| `make eco-copy`, `make eco-bench` | the CLEAR_ERRORS patch applied to a copy of rtl/ and tb/ in build/eco, and the bench, mutants and coverage on that copy |
| `make eco-signoff` | release 1.1's base first (nothing when its stamps are current), then the ECO on its final database (eco-synth, eco-registers, eco-patch, eco-route, eco-finish), then base-eco's sign-off command and own checks beside the reduced ECO revision's flow, then that revision's |
| `make eco-views` | the hand-off views of both ECO revisions |
| `make eco-except` | writes the ECO's removed cells into gcr-base-eco.toml's [frozen] except list (eco-signoff fails while the committed list differs) |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.
