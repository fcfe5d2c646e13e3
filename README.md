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

![Final layout of the base, run 49](runs/layout-49-small.png)

The picture is the base's final layout from run 49 (release 1.3's RTL),
drawn by scripts/layout_picture.py (make picture RUN=49), with a larger copy
in runs/layout-49.png. Release 1.1's layouts are in
runs/layout-29.png and runs/layout-29-reduced.png. The notch at the southeast
corner belongs to the encoder.

## Releases

Each release is named by its commit. Nothing is signed off, since only SIGNOFF
PASS is, and in every release the one open item of the sign-off command is the
throughput goal (74.98 cycles a unit against 66.0 up to release 1.2.2, 74.71
on release 1.3's RTL). Each release's narrative
is in its run record.

| Release | Commit | Revision: verdict | Main figures (setup, hold, power) | Open besides the throughput goal | Rebuild from a checkout of the commit | Record |
|---|---|---|---|---|---|---|
| 1.0 | 226d243 | gcr-base: FAIL, gcr-reduced: FAIL | clock-pin slew 153.8 and 168.7 ps against 150 | the clock-pin slew of one register in each revision | `make signoff FLOW_CORES=8 SIGNOFF_CORES=8` | runs/22-release.rst |
| 1.1 | b92d8c8 | gcr-base: OPEN, gcr-reduced: OPEN | +0.322 and +0.542 ns, +0.021 and +0.022 ns, 93.1 and 93.3 mW | nothing | `make signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6` | runs/29-release-1.1.rst |
| 1.2 | d226dc5 | gcr-base-eco: OPEN, gcr-reduced-eco: FAIL | +0.322 and +0.289 ns | the reduced ECO revision's clock-pin slew (153.4 ps) | `make eco-signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6` | runs/30-clear-errors-eco.rst |
| 1.2.1 | e5ded58 | gcr-base-eco: OPEN, gcr-reduced-eco: OPEN | +0.322 and +0.286 ns, +0.020 and +0.015 ns | gcr-base-eco's own floorplan check (utilization 52.04% against 48 to 52%) | `make eco-signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6` | runs/31-clean-eco-run.rst |
| 1.2.2 | b430df4 | gcr-base-eco: OPEN, gcr-reduced-eco: OPEN | +0.303 and +0.490 ns, +0.018 and +0.056 ns, 93.1 and 93.4 mW | nothing | `make eco-signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6` | runs/32-eco-patch-area.rst, runs/33-clean-release-1.2.2.rst |

Release 1.2 and its updates are a functional ECO (CTRL[1], CLEAR_ERRORS) on
release 1.1's databases. At their commits `make eco-signoff` builds release
1.1's base first and then the ECO revisions, and `make eco-views` writes their
views. Since release 1.3 the patch is part of rtl/ and tb/, so main has no ECO
targets.

## Release 1.3 (in progress)

Release 1.3 is release 1.2.2's function with clock gating and seven
functional repairs, on the same outline, pins and bench. It is not
released. Its figures are those of run 49, built from the RTL at commit
5181832, in which both revisions give SIGNOFF OPEN on the pending
throughput goal alone and every own check passes.

Run 49 (runs/49-reset-overlap.rst) built both revisions from the RTL with
the overlapping-reset repair in an empty build folder, with the stages of
make signoff at commit 5181832 (the base on 8 threads, the reduced revision
on 6, each sign-off command on 6). The base gives **SIGNOFF OPEN** (28
checks pass) and the reduced revision **SIGNOFF OPEN** (29), the goals check
open on the throughput goal. Setup reads +0.264 and +0.092 ns at the slow
corner, hold +0.023 and +0.023 ns at the fast corner, clock-pin slew 124.7
and 137.3 ps at the typical corner, the port registers' spread from the
mean arrival 0.352 and 0.375 ns against 0.5, 0 DRC, LVS clean, IR drop
0.036% in both, 51.7 and 51.4 mW on the workload, of which 15.9 and 15.8 mW
of clock power. Own checks: the floorplan check passes with 51.3% in the
base (48 to 52%) and 56.2% in the reduced revision (52 to 58%), with 0.962
and 0.957 mm2 of cells; scan shift, the X check, the strict antenna deck (0
markers) and the reduced revision's pin match pass. The views of both
revisions were written again, and make interface-compare finds their pin
tables and LEF pin parts equal to release 1.2.2's (its self-test, which
moves test_mode by 0.42 um, is seen to fail the compare).

Run 48 (runs/48-cell-sizes.rst, flow at commit cdc071b) had given both
revisions SIGNOFF OPEN on the RTL before that repair, from run 47's
placement, with setup at +0.003 and +0.237 ns. Run 49's flow is run 48's.

- 156 clock gates on the record queue, packers, pool, transfer, ingress,
  registers unit, descriptor table and page buffers (the gating table in
  doc/spec.rst). Every bank whose value is live across cycles keeps its load
  condition in front of its data, so a functional scan_en cycle reloads it.
- The repairs: the packer holds a second buffer only for a unit that reaches
  the page end and gives back one that nothing needs, so idle streams never
  hold the two spares and ingress cannot stop for good; after a delayed
  OPEN_BLOCK the page being filled takes the position after the pages that
  wait for an address; a register access met by a core reset gets ERROR, or
  OKAY with the value from before the reset, in test mode too for a core
  reset that spans no hclk edge; IDLE and BUSY transfers get a
  zero-wait OKAY from the first cycle after the fabric reset, and
  ahb_hreadyout is high during it; a core reset that ends while hresetn
  is low leaves the register port answering in both modes; the pool's page
  fields and the configuration registers keep their values through a
  scan_en cycle.
- Nine repair runs fail on the RTL before the repairs and pass after them,
  and a tenth, fail_address, checks PROGRAM_FAIL_ADDR on every die (`make
  test-repairs`, in CI). The bench prints 74.713 cycles a unit on the
  workload (74.978 before), 77.606, 67.198 and 6. Mutants (29 of 30, and 20
  of 20 in control with the extra runs, 19 of 20 by the twelve runs alone)
  and coverage (1,674 of 1,674 lines, 564 of 564 branches, CI on commit
  5181832) pass. `make equiv-gating` proves the gated RTL equal to the repaired
  ungated reference (7,944 register bits, 2,839 output and macro pin bits), and `make
  prove-rvalid` proves that the one survivor of all mutants, the descriptor
  table's read-valid register without its reset, leaves the table's outputs
  unchanged out of core reset in functional mode.
- The clock power goal (60% of release 1.2.2's 40.70 mW) is met in run 47:
  23.35 mW in the base against 24.41 and 23.26 mW in the reduced revision
  against 24.90 (27.59 mW in run 43). Run 47's tree has the builder's own
  sg13g2_buf_16 throughout; since commit 84e9a48 the tree stage sizes them
  down, and run 48 reads 13.48 and 13.28 mW of clock power, run 49 15.93
  and 15.79 mW.
- A trim stage after the ECO steps hold buffers down where they cost setup
  (flow/hold_trim.tcl), and the clock stage splits clock nets with a register
  pin over 140 ps at the typical corner (flow/clock_slew.tcl).

Run 47 (runs/47-short-reset.rst) built both revisions again from RTL with
the short-reset repair. Its figures come from the flow at commit f012bb0.
The reduced revision now starts from the base's placed database, so the two
flows ran side by side. Two faults met on the way each got a stage of its
own: a grt-clock stage routes again, by the clock-first step, a clock net
that the repairs' reroutes left over the slew limit (the base's
delaynet_85_clk at 3.77 ns, which put the end of global route at -3.38 ns
of setup and -2.21 ns of hold), and the trim stage removes knots of buffers
that setup repair had strung on one net (35 cells and 4.3 ns on the ingress
age path in both revisions, which had left -0.41 and -0.28 ns after the
ECO). The first sign-off gave SIGNOFF FAIL in both revisions on the goals
check alone: on the pending throughput goal, and on the clock power goal's
pending row, since clock power now meets its goal in both revisions (23.35
mW against 24.41, 23.26 against 24.90) and the command asks for the row to
go. With the rows removed from signoff/pending, the command ran again on the
same databases (5 threads each, 2,481 and 2,635 s): the base gives
**SIGNOFF OPEN** (28 checks pass) and the reduced revision **SIGNOFF OPEN**
(29 checks pass), the goals check open on the throughput goal alone. Setup
reads +0.270 and +0.278 ns at the slow corner, hold +0.024 and +0.020 ns at
the fast corner, clock-pin slew 99.8 and 108.4 ps at the typical corner, 0 DRC, LVS clean, IR drop 0.035% and
0.039%, 60.1 and 60.1 mW on the workload, of which 23.35 and 23.26 mW of
clock power. Own checks: scan shift (9 of 9 chains), the X check, the strict
antenna deck and the reduced revision's pin match pass, and the floorplan
check fails on utilization alone (53.8% against 48 to 52% in the base,
59.3% against 52 to 58% in the reduced revision). The views of both
revisions were written again, and make interface-compare finds their pin
tables and LEF pin parts equal to release 1.2.2's.

Run 43 (commit 276fe62, runs/43-clock-first.rst) had given the base SIGNOFF
OPEN on the RTL before the short-reset repair, with the clock-first step at
global route (hold repair there fell from 9,699 endpoints and 9,689 s in run
40 to 602 endpoints and 1,213 s). Run 41 (runs/41-port-registers.rst) had
mended run 40's port skew in the clock stage (flow/clock_ports.tcl). Run 45,
the reduced revision from run 43's base, reached GDS without a sign-off.

## Status

Every figure below is release 1.2.2's (gcr-base-eco and gcr-reduced-eco, run
32 at commit 11337f5, built again with the same figures by run 33 at
b430df4), the last release with SIGNOFF OPEN in both revisions. Main's RTL
is release 1.3's, which repairs six faults of that function; release 1.3's
build figures are in its section above.

| Target | Specification | Base | Reduced |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns, met | +0.303 ns | +0.490 ns |
| Hold, every corner | met | +0.018 ns | +0.056 ns |
| Routing, DRC, LVS | clean | clean | clean |
| Antennas in sign-off | none | none | none |
| Clock-pin slew at the typical corner | 150 ps | 99.1 ps | 121.3 ps |
| Port skew, clk and hclk, slow corner | 0.5 ns | 0.361 and 0.338 ns | 0.349 and 0.392 ns |
| Data transition at the slow corner | 0.85 ns (SDC) | 0.832 ns worst | 0.675 ns worst |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, fanout 8 | met | met |
| Cycles per unit, full load | 66.0 at most | 74.98 (missed) | 74.98 (missed) |
| Grant to first word | 6 cycles at most | 6 | 6 |
| Die area | 4,839,100 um2 base, 4,222,301 um2 reduced | 4,839,098 um2 | 4,222,301 um2 |
| Cells at synthesis | about 31,000 (an estimate) | 36,356 logic cells, 7,446 registers (release 1.1) | the same netlist |
| Utilization of the L core | 50% base, about 55% reduced | 51.99% | 57.4% |
| Static IR drop per rail | 3% | 0.041% | 0.044% |
| Power on the workload | | 93.1 mW | 93.4 mW |
| Scan chains | nine, shift through each | pass | pass |
| Control outputs after reset | never unknown | make x-check passes | passes |
| Strict antenna deck (own check) | no marker | 0 markers | 0 markers |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | the same RTL |
| Coverage, lines and branches | 90% | 1,605 of 1,607 and 539 of 540 | the same RTL |

Own checks, which the sign-off command does not make: `make scan-shift`,
`make x-check`, `make check-final` (floorplan, utilization and scan on the
final database, 24 items), `make antenna-strict`, and for the reduced revision
`make pin-match`.

Closed:
- Specification, interface note, unit interfaces, review table, Murphi models, reference model, cycle model and the bench with its twelve runs; the bench, mutant and coverage bars pass in CI.
- Throughput, third attempt (trailing pages, commit e05dbb9): 78.2 to 74.98 cycles a unit on the workload.
- Milestone 3 on the base: every check of the sign-off command passes in run 29, from a clean checkout, and the own checks pass.
- The review of runs 26 and 27, fixed in release 1.1 (runs/29-release-1.1.rst).
- The CLEAR_ERRORS ECO (release 1.2.2), and the merge of its patch into rtl/ and tb/ (commit e6b10d6), after which the locked bench passes on main.
- The review of runs 29 to 33 (doc/design_review.rst, F1 to F4): the releases by commit in one table, main's ECO targets removed, the channel trial measured and the floorplan kept, run 29's worst path read again on release 1.3's placement.
- Hand-off views for each revision and the integration notes (doc/integration.rst).
- The four record-queue mutant survivors of the earlier draws now fail the long_busy or backpressure run.
- CI time: with its parts four at a time, CI passed in 783 s on commit 88f2e37 in a fresh clone with an empty HOME, with two layout runs beside it (2,427 s in series on 07997e9).

- A core reset that ends while hresetn is low no longer hangs the register port (test_mode low) or gives ERROR long after rst_n rose (test_mode high): core_reset_caught is cleared while the fabric reset is in effect (commit 5181832), reset_overlap and reset_overlap_test_mode fail before the mend and pass after it, and run 49 built and signed off both revisions from that RTL (SIGNOFF OPEN on the throughput goal alone).
- Utilization is closed by run 48 (51.5% and 56.6%; 51.3% and 56.2% in run 49); run 47 had read 53.8% and 59.3%. Run 48 sizes the tree buffers down (0.060 mm2 less at its base's tree stage), puts no diode on SRAM inputs that a tie cell drives (1,954 of run 47's 3,078 SRAM diodes), and sizes cells with setup to spare down in the ECO's first round (0.034 mm2 in the base).
Open (an item that fails a check stands in signoff/pending with its figure):
- Throughput: 74.71 cycles a unit on release 1.3's RTL (74.98 up to release 1.2.2) against 66.0 after three measured attempts (review case S3). A page that waits out another stream's 2,000-cycle program still holds its slot; with 100-cycle programs seeds 1 to 8 give 66.0 to 66.4.
- Release 1.3 is not released. Run 49 gives SIGNOFF OPEN in both revisions, on the pending throughput goal alone, and every own check passes. Its build folder started empty, but make signoff's three steps ran as separate commands in the working checkout, and no make signoff from a fresh clone has been run at its commit.
- Run 49's clock power is 2.4 and 2.5 mW above run 48's on the same flow and a new placement; the cause was not looked into.
- flow/clock_slew.tcl finds a clock net by name in two places with the same eight lines (duplicates lists them); they were left as built, since a change to the file reruns the clock stage.
- The first global route takes 44 tree nets round the SRAM columns where corridor A is full. Commit 276fe62 routes them again ahead of the signal nets in their way, which took run 43's global-route hold repair from 9,699 endpoints and 9,689 s (run 40) to 602 endpoints and 1,213 s and its register arrivals at sign-off to a deviation of 0.123 ns (0.247 in run 41). The signal nets that give way take detours of their own (-5.80 ns of setup before repair in run 43), which the electrical repair buffers; the choice of those nets looks at neither drive nor slack.
- The port-register round of the clock stage (flow/clock_ports.tcl) checks only the registers that move: in run 41 a register left on a lighter leaf net lost 45 ps of setup (0.8 ps left). It found nothing to move in runs 43 and 47.
- The knots that the trim stage removes come from setup repair at global route, which is not changed: both revisions of run 47 had one on the ingress age path. The grt-clock stage reroutes only clock nets over the data slew limit, so a tree net that the repairs lengthen less than that keeps its detour.
- The antenna repair that runs outside the incremental session after GRT-0045 bounds no net's diodes: on the tree with the buffer list of the second clock power attempt it put 42 on one net (3.37 ns of slew at global route). Runs 38 and 39 had few on a net.
- The worst setup path of run 29 (stream 3's pad_active to crc[7]) has 2.64 ns of slack on release 1.3's placement after the tree (run 34), but its cause, the packer spread between the two corridors, is not fixed (stream 3's registers span 1,124 x 1,077 um).
- The channel between the SRAM columns is full. On release 1.3's RTL the nets from corridor A to corridor B are routed at 3.2 times their span on average (10.6 at worst), and a wider channel overflowed the west leg, so the floorplan was not changed (review F1).
- Mutant survivors without a test: the descriptor table's read-valid register without its reset and the unit stamp captured at every word (first draw), and survivors 13, 19, 23, 28 and 108 of the second draw, each argued in doc/verification.rst as not visible at the ports. The specification now says what the stored stamps are for.
- On the clock-gated and repaired RTL the draw's survivor is the descriptor table's read-valid register without its reset, which stands in doc/verification.rst with its cause. The control survivor of the twelve runs, the record queue's die bank with its load condition stuck at 0 in front of die_page, is caught by the fail_address repair run, so the mutant check gives 20 of 20 in control (95.0% by the twelve runs alone, which is what binds at a release). A control mutant that undoes the pool's scan-cycle repair is set aside by the command as scan-mode only, so no mutant counts the scan_banks run.
- The RTL's simulation-only checks under `ifdef VERILATOR` in gcr_top and gcr_page_buffer read a +test= plusarg, so other simulators do not run them.
- The requirements' 31,000 instances are an estimate. The measured count, 36,356 logic cells at STREAMS 4, is in the specification with its split by unit.

**RTL freeze** was declared at commit 7adf0b6. The RTL changes after it are
the trailing-pages change of commit e05dbb9, made for the miss of the
throughput goal (review case S3), the CLEAR_ERRORS change of release 1.2, and
release 1.3's clock gates, which change no cycle, and release 1.3's six
functional repairs. The outline was derived at
freeze (see Floorplan in doc/spec.rst): die 2536.80 x 1907.56 um (4.839 mm2),
notch 1014.72 x 667.65 um, strip 243.14 um.

The design is one level, so flat timing across a hierarchy does not apply.

## Use

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), Yosys with read_slang, SymbiYosys with Yices, Verilator,
Icarus Verilog, OpenROAD-flow-scripts, OpenROAD, KLayout, the IHP SG13G2 PDK,
Python 3 with pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI test command, four parts at a time (CI_JOBS): lock, design and bench, the repair runs, mutants, coverage, model tests, the scan-hold test, the gating proof and the read-valid proof with their self-tests, and the flow through placement with its checks and the early sign-off |
| `make model` | both Murphi models, each under a minute |
| `make cases` | regenerates tests/cases from model/cases.py |
| `make test-model` | pytest on the model, the cycle model and the committed cases |
| `make test-repairs` | the ten runs of the bench's extra entry, built with Verilator, each of which must end on BENCH PASS |
| `make test-scan-hold` | the SRAM wrappers keep their contents through scan shift |
| `make lock-bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make coverage` | `signoff run --only coverage` |
| `make synth floorplan place` | the layout flow, each stage redone when its inputs change (`make sram-lefs` writes the flow's SRAM abstracts first) |
| `make check-floorplan` | the floorplan and scan check on the placed database, and its self-test |
| `make early` | `signoff run --early` on the placed database |
| `make cts grt grt-clock route eco trim clock finish` | the later layout stages, each redone when its inputs change |
| `make route-check` | a capped global route of the CTS database, for congestion alone |
| `make synth-units` | a hierarchical synthesis for the cell count by unit |
| `make signoff` | both revisions: the base's placement, then the two flows to GDS side by side, then each revision's sign-off command (with `--record`) and own checks; stage times go to build/stage-times.txt |
| `make signoff-variant VARIANT=reduced` | one revision alone; the reduced one starts from the base's placed database |
| `make scan-shift`, `make x-check` | shift through every chain, and the four-state check after reset, on the final netlist (each has a `-selftest` target) |
| `make check-final` | the floorplan, utilization and scan check on the final database |
| `make antenna-strict` | the kit's antenna deck with diodes counted only on the layers that reach them |
| `make pin-match` | the reduced revision's pins against the base's, in chip coordinates, with a self-test |
| `make power-sources` | writes the IR check's feed points into signoff/gcr.sources.toml |
| `make views VARIANT=base` (or `reduced`) | the hand-off views: GDS, LEF abstract, Liberty and SPEF at each corner, netlist, SDC for each mode and a pin table |
| `make picture RUN=N` | the layout picture of the final database, into runs/layout-N.png |
| `make equiv-gating` | proves the working rtl/ equal to release 1.2.2's ungated RTL with the later functional repairs (EQUIV_REFERENCE, from the git history) with every clock gate read as a load enable and scan_en held low, and `make equiv-gating-selftest` must see a gate fault (a CRC gate enable without pad_active) fail the same proof |
| `make prove-rvalid` | proves by k-induction that, with test_mode low and behind the core reset synchronizer, the descriptor table without rvalid_q's reset gives the real one's outputs once a core reset has met a clk edge (rvalid while core_rst_n is high), and `make prove-rvalid-selftest` must see the same proof fail on rvalid with test_mode free |
| `make bank-activity POWER_RELEASE=N` | the register banks of 8 bits or more and the clock gates, with their load and enable activity on the workload run, into doc/generated/banks-N.rst |
| `make power-tables SIGNOFF_DIR=... POWER_RELEASE=N` | the sign-off command's power by part, group and unit, into doc/generated/power-N.rst |
| `make clock-tree-report TREE_ODB=... TREE_SPEF=... TREE_POWER=...` | the clock tree's insertion delay of gated and ungated registers at the slow corner, its cells and power, and the five worst gating setup paths |
| `make tree-power TREE_ODB=... SIGNOFF_DIR=...` | a tree-stage database's power and register clock-pin slew at the typical corner with placement parasitics and a sign-off run's activity, and the tree buffers' sizes |
| `make power-compare POWER_BEFORE=1.2.2 POWER_RELEASE=1.3` | two releases' power tables side by side, into doc/generated/power-1.3-against-1.2.2.rst |
| `make interface-compare VARIANT=base` (or `reduced`) | the views' pin table and the LEF's pin part against release 1.2.2's (doc/generated/interface-1.2.2), byte for byte, after a self-test that a moved pin fails |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.
