Runs
====

Every run is of the full-size design at STREAMS 4 on 8 threads, except run 23
on 6, runs 26 to 33 on 12 (the reduced revisions of runs 29 to 33 on 8),
run 41's stages on 12 (its reduced revision on 8), run 42's sessions on 3,
run 43 on 10, runs 44 to 46 on 5 and the reduced revisions of runs 47 to 49 on 6. Slack is read
at the slow corner with placement parasitics and ideal clocks, hold at the
worse of the two corners. Area is cells and macros over the core rectangle as
the flow reports it, with the notch counted in the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk / hclk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `01 <01-first-placement.rst>`_
     - detailed placement
     - -9.92 / +1.99
     - -6818
     - -0.72
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.771 mm2, 44% of the rectangle, 50% of the L
   * - `02 <02-real-rtl-placement.rst>`_
     - detailed placement
     - -7.89 / +2.25
     - -9588
     - -0.72
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.917 mm2, 47% of the rectangle
   * - `03 <03-registered-handshakes.rst>`_
     - detailed placement
     - -7.12 / +2.86
     - -3759
     - -0.72
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.965 mm2, 48% of the rectangle
   * - `04 <04-stream-strobes.rst>`_
     - detailed placement
     - -7.61 / +2.75
     - -1725
     - -0.72
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.932 mm2, 47% of the rectangle
   * - `05 <05-ingress-skid.rst>`_
     - detailed placement
     - -4.73 / +3.04
     - -635
     - -0.71
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.923 mm2, 47% of the rectangle
   * - `06 <06-late-lookups.rst>`_
     - detailed placement
     - -4.57 / +3.05
     - -549
     - -0.72
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.919 mm2, 47% of the rectangle
   * - `07 <07-blocked-register.rst>`_
     - detailed placement
     - -2.95 / +2.80
     - -651
     - -0.72
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.917 mm2, 47% of the rectangle
   * - `08 <08-claim-wait.rst>`_
     - detailed placement
     - -2.60 / +2.00
     - -90
     - -0.72
     - not routed (placer estimate 39% of tiles)
     - not run
     - 1.913 mm2, 47% of the rectangle
   * - `09 <09-verdict-split.rst>`_
     - detailed placement
     - -3.12 / +2.80
     - -154
     - -0.72
     - not routed (placer estimate 39% of tiles)
     - not run
     - 1.923 mm2, 47% of the rectangle
   * - `10 <10-placement-repair.rst>`_
     - detailed placement, setup repair before legalization
     - -0.12 / +3.11
     - -0.30
     - -0.72
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.924 mm2, 55% of the L
   * - `11 <11-global-route.rst>`_
     - global route after a tree without repair (commit 05c61cb RTL)
     - -7.65 / +2.17 placed, -18.49 at global route
     - -8121 placed
     - -0.73 placed
     - 8,897 tracks (Metal2 2,444, Metal3 698, Metal4 4,954, Metal5 801), 6,950 of the upright overflow over macros
     - not run
     - 1.899 mm2, 47% of the rectangle, 54% of the L
   * - `12 <12-record-gap.rst>`_
     - global route after a tree without repair (commit 05c61cb RTL)
     - -7.57 / +2.43 placed, -13.04 at global route
     - -8984 placed
     - -0.72 placed
     - 6,120 tracks (Metal2 1,372, Metal3 564, Metal4 3,358, Metal5 826), 4,376 of the upright overflow over macros
     - not run
     - 1.890 mm2, 46% of the rectangle
   * - `13 <13-record-gap-placement.rst>`_
     - detailed placement, setup repair before legalization
     - +0.11 / +3.08
     - 0.00
     - -0.73
     - not routed (placer estimate 40% of tiles)
     - not run
     - 1.922 mm2, 55% of the L
   * - `14 <14-scan-and-clock-tree.rst>`_
     - scan, clock tree and repair, capped global route (first outline)
     - +0.011 after the tree, -6.63 at global route
     - 0.00 after the tree, -790 at global route
     - -2.15 at global route
     - 2,378 tracks, 1,499 over the descriptor table
     - not run
     - 2.062 mm2, 59% of the first L core
   * - `15 <15-frozen-outline-route-check.rst>`_
     - capped global route on the frozen outline
     - -3.09 at global route, no repair
     - -233 at global route
     - -0.74 at global route
     - 366 tracks, 179 over the descriptor table
     - not run
     - as Run 14 on the frozen outline
   * - `16 <16-first-full-run.rst>`_
     - GDS and full sign-off (frozen RTL and outline)
     - -8.54 / sign-off, slow corner, extracted
     - -2308 (967 endpoints)
     - -2.76
     - 310 tracks at global route; 682 router violations
     - 20 markers
     - 2.072 mm2, 50.4% of the L core
   * - `17 <17-descriptor-under-record.rst>`_
     - GDS and full sign-off, the ECO stage corrected and rerun twice
     - -1.07 / sign-off, slow corner, extracted (-0.90 before repair at
       global route, +0.01 after it)
     - -10.3 (55 endpoints)
     - +0.06
     - none at global route; no router violation before the ECO
     - 2 markers (M2.b, NW.b1), where two SRAMs abut
     - 2.066 mm2, 50.3% of the L core
   * - `18 <19-clean-route.rst>`_
     - GDS and full sign-off
     - -0.17 / sign-off
     - -0.4 (5 endpoints)
     - -0.81
     - none at global route, no router violation
     - 0
     - not read
   * - `19 <19-clean-route.rst>`_
     - GDS and full sign-off, one pass from a fresh clone
     - -0.155 / sign-off, slow corner, extracted
     - -0.39 (3 endpoints)
     - +0.005
     - none at global route, no router violation
     - 0
     - 2.075 mm2, 50.5% of the L core
   * - `20 <20-corner-scaling.rst>`_
     - ECO, stopped on RSZ-0074 and then a timer crash (frozen RTL)
     - -1.51 / ECO start, slow corner, extracted and scaled
     - -12.49
     - -0.07 (ECO start)
     - none at global route
     - not run
     - not read
   * - `21 <21-trailing-pages.rst>`_
     - GDS and full sign-off of the base, trailing pages
     - +0.225 / sign-off, slow corner, extracted and scaled
     - 0
     - +0.018
     - none at global route, no router violation
     - 0
     - 2.087 mm2, 50.8% of the L core
   * - `22 <22-release.rst>`_
     - both revisions to GDS and full sign-off from a fresh clone (release 1.0)
     - +0.205 / sign-off, slow corner, extracted and scaled (base)
     - 0
     - +0.019
     - none at global route, no router violation
     - 0
     - 2.087 mm2, 50.8% of the L core (base)
   * - `23 <23-far-registers.rst>`_
     - base from the tree stage on, far-sink buffers for registers
     - +0.227 / sign-off, slow corner, extracted and scaled
     - 0
     - +0.021
     - none at global route, no router violation
     - 0
     - 50.8% of the L core
   * - `25 <25-antenna-margin.rst>`_
     - base to GDS and sign-off from a fresh clone, antenna margin on cumulative limits
     - +0.203 / sign-off, slow corner, extracted and scaled
     - 0
     - +0.004
     - none at global route, no router violation
     - 0
     - 50.9% of the L core
   * - `26 <26-clean-closure.rst>`_
     - both revisions to GDS and sign-off from a clean checkout in one make signoff
     - +0.196 / sign-off, slow corner, extracted and scaled (base)
     - 0
     - +0.020
     - none at global route, no router violation
     - 0
     - 50.9% of the L core (base)
   * - `27 <27-reduced-round6.rst>`_
     - reduced revision from run 26's route with ECO round 6
     - see the record
     - 0
     - see the record
     - none at global route, no router violation
     - 0
     - 56.0% of the reduced L core
   * - `28 <28-transition-limit.rst>`_
     - base to GDS and sign-off from a fresh clone, 0.85 ns transition limit; global route read against the first extraction
     - +0.215 / ECO's last extraction, slow corner (base)
     - 0
     - +0.02
     - none at global route, no router violation
     - 0
     - 51.9% of the L core (base)
   * - `29 <29-release-1.1.rst>`_
     - release 1.1: both revisions to GDS and sign-off from a clean checkout in one make signoff
     - +0.322 / sign-off, slow corner, extracted and scaled (base)
     - 0
     - +0.021
     - none at global route, no router violation
     - 0
     - 51.9% of the L core (base)
   * - `30 <30-clear-errors-eco.rst>`_
     - release 1.2: the CLEAR_ERRORS ECO on release 1.1's databases, both ECO revisions to GDS and sign-off in one make eco-signoff, resumed twice
     - +0.322 / sign-off, slow corner, extracted and scaled (base-eco)
     - 0
     - +0.020
     - none in the ECO's routes (base-eco); one track in three gcells in the reduced revision's repair route
     - 0
     - 52.06% of the L core (base-eco)
   * - `31 <31-clean-eco-run.rst>`_
     - release 1.2.1: release 1.1 and both ECO revisions to GDS and sign-off from an empty build folder, with the reduced ECO revision's clock stage
     - +0.322 / sign-off, slow corner, extracted and scaled (base-eco); +0.286 (reduced-eco)
     - 0
     - +0.015
     - none in the ECO's routes; the reduced ECO revision's first global route stopped on GRT-0045 and was routed again in full
     - 0
     - 52.06% of the L core (base-eco)
   * - `32 <32-eco-patch-area.rst>`_
     - release 1.2.2: both ECO revisions to GDS and sign-off with the smaller patch (joins proved by SAT), from a copy of run 31's build folder; two attempts stopped in the ECO's route stage
     - +0.303 / sign-off, slow corner, extracted and scaled (base-eco); +0.490 (reduced-eco)
     - 0
     - +0.018
     - none in the ECO's routes
     - 0
     - 51.99% of the L core (base-eco)
   * - `33 <33-clean-release-1.2.2.rst>`_
     - release 1.2.2 from an empty build folder: both revisions of release 1.1 and both ECO revisions to GDS and sign-off; the same figures as runs 29 and 32
     - +0.303 / sign-off, slow corner, extracted and scaled (base-eco); +0.490 (reduced-eco); +0.322 (base)
     - 0
     - +0.018
     - none in the ECO's routes
     - 0
     - 51.99% of the L core (base-eco)
   * - `34 <34-clock-gating.rst>`_
     - first layout of the clock-gated RTL (156 gates): the tree stage stopped on EST-0104 in the gate balancing; after its fix, global route, stopped in hold repair; a wider channel tried beside it
     - -4.37 / global route, before repair (trunk routed 4,680 um for a 494 um span)
     - see the record
     - -3.89 at global route
     - 62 after 30 iterations; 7,037 with the wider channel
     - not routed
     - 1,879,526 um2 of cells at synthesis
   * - `35 <35-scan-order.rst>`_
     - the clock-gated RTL with the gate groups of the scan chains in place order; stopped after global route, where the clock trunk detoured again
     - -4.32 / global route, before repair
     - see the record
     - -3.57 at global route
     - 146 after 30 iterations
     - not routed
     - as run 34
   * - `36 <36-place-order.rst>`_
     - the clock-gated RTL with every flop in scan order by place; global route with 13 gcells of overflow and the clock's trunk still detoured; repair closed setup and hold, and the antenna repair stopped on GRT-0045 after an incremental reroute with congestion
     - +0.209 / global route, after repair (-4.39 before)
     - -293.28 before repair, 0 endpoint TNS after
     - +0.040 at global route, after repair (-1.69 before)
     - 13 after 30 iterations
     - not routed
     - as run 34
   * - `37 <37-antenna-session.rst>`_
     - run 36's flow with the full reroute after GRT-0045; the stage repeated run 36 to the line, and the antenna repair was refused again inside the session that followed the full reroute (overflow 9)
     - +0.209 / global route, after repair (-4.39 before)
     - -293.28 before repair, 0 endpoint TNS after
     - +0.040 at global route, after repair (-1.69 before)
     - 13 after 30 iterations, 9 after the full reroute
     - not routed
     - as run 34
   * - `38 <38-release-1.3.rst>`_
     - release 1.3's candidate (commit 9d44c87) from an empty build folder: the antenna repair ran outside the incremental session; the base gives SIGNOFF FAIL on two clock pins (168.77 ps against 150) and the clock power goal (26.76 mW against 24.41), with 63.61 mW in all; its floorplan check fails on utilization (54.1%); the reduced revision gives SIGNOFF FAIL on port skew (0.560 ns) and clock power (28.01 mW), at 60.0% utilization
     - +0.147 / sign-off, slow corner
     - 0.00
     - +0.021 at the fast corner (sign-off)
     - 13 after 30 iterations
     - 0 after detailed route
     - 1.077 mm2 of cells, 54.1% of the L core
   * - `39 <39-release-1.3.rst>`_
     - release 1.3's RTL with the five functional repairs, from an empty build folder, with the trim stage added after the ECO (commit 92bb63c); the base gives SIGNOFF FAIL on setup at a slot grant input (port budgets' reference taken without the extraction) and on clk port skew (0.503 ns at a register behind a far-sink buffer), with 65.41 mW in all; the reduced revision's global route stopped on RSZ-0074
     - -0.073 / sign-off, slow corner
     - -0.137 in sign-off (4 endpoints)
     - +0.030 at the fast corner (sign-off)
     - 12 after 30 iterations
     - 0 after detailed route
     - 1.105 mm2 of cells, 54.8% of the L core
   * - `40 <40-release-1.3.rst>`_
     - release 1.3's RTL again, with far-sink clock buffers on the leaf buffer's input net and the trim stage reading the SDC after the extraction (commit 462ca92); the base gives SIGNOFF FAIL on clk port skew (0.765 ns at the core reset synchronizer); setup, hold and electrical pass in sign-off; the reduced revision was not run
     - met in sign-off (slack passes)
     - met in sign-off
     - met in sign-off
     - 14 after 30 iterations
     - 0 after detailed route
     - 1.149 mm2 of cells, 55.8% of the L core
   * - `41 <41-port-registers.rst>`_
     - run 40's base from its trim database with the port registers moved to leaf nets nearer the mean arrival (commit 00fc1cd); the base gives SIGNOFF OPEN on the two pending goals; the reduced revision's global route stopped in hold repair on DRT-0073
     - +0.001 / sign-off, slow corner (base)
     - 0.00
     - +0.023 at the fast corner (sign-off)
     - 14 after 30 iterations (run 40's route)
     - 0 in sign-off
     - 1.149 mm2 of cells, 55.8% of the L core
   * - `42 <42-grt-clock-repeaters.rst>`_
     - global-route trials on run 40's tree database: clock repeaters, then the detoured clock nets routed again ahead of the signal nets in their way; no repair, no detailed route
     - -5.80 / global route, before repair (clock first); -3.23 in the first route
     - not read
     - -0.32 at global route (clock first); -1.71 in the first route
     - 14 in the first route; not read after the clock-first routes
     - not routed
     - as run 40
   * - `43 <43-clock-first.rst>`_
     - the base from run 40's tree with the detoured clock nets routed again ahead of the signal nets at global route (commit 276fe62); global route 3,470 s; the base gives SIGNOFF OPEN on the two pending goals
     - +0.203 / sign-off, slow corner
     - 0.00
     - +0.020 at the fast corner (sign-off)
     - 14 in the first route
     - 0 after detailed route
     - 1.061 mm2 of cells, 53.7% of the L core
   * - `43 <43-clock-first.rst>`_ (runs 44 and 45)
     - the reduced revision with commit 276fe62's global route: from run 41's base (44, stopped after detailed routing) and from run 43's base (45, to GDS, with no sign-off)
     - 44: -0.97 / global route after the clock-first routes, before repair; 45: +0.25 in the flow's final report
     - not read
     - 44: -0.27 at global route before repair; 45: +0.02 in the flow's final report
     - not read
     - 44 and 45: 0 after detailed route
     - 45: 59.3% of the reduced L core
   * - `43 <43-clock-first.rst>`_ (run 46)
     - the tree again from run 43's placement with sg13g2_buf_4 and sg13g2_buf_8 leaves and a sg13g2_buf_16 root, then the first and clock-first global routes; no repair
     - -1.55 / global route after the clock-first routes, before repair
     - -86.43
     - -0.63 at global route, before repair
     - 7 in the first route
     - not routed
     - 0.214 mm2 of buffers and inverters after the tree (0.236 with run 43's tree)
   * - `47 <47-short-reset.rst>`_
     - the base from RTL with the short-reset repair, with the grt-clock stage and the trim stage's knot removal (flow at f012bb0); SIGNOFF FAIL on the goals check alone (throughput, and the clock power row that now passes), then SIGNOFF OPEN on the throughput goal alone with that row removed
     - +0.270 / sign-off, slow corner
     - 0.00
     - +0.024 at the fast corner (sign-off)
     - not read
     - 0 after detailed route, 0 at sign-off
     - 1.066 mm2 of cells, 53.8% of the L core
   * - `47 <47-short-reset.rst>`_ (reduced)
     - the reduced revision from the base's placed database, beside the base; its route predates the grt-clock stage, which finds no net in it; SIGNOFF FAIL on the goals check alone, then SIGNOFF OPEN, as the base
     - +0.278 / sign-off, slow corner
     - 0.00
     - +0.020 at the fast corner (sign-off)
     - not read
     - 0 after detailed route, 0 at sign-off
     - 1.071 mm2 of cells, 59.3% of the reduced L core
   * - `48 <48-cell-sizes.rst>`_
     - the base from run 47's placement with the tree sizing, no diode on tie-driven SRAM inputs and the ECO's cell sizing (flow at cdc071b); SIGNOFF OPEN on the throughput goal alone, every own check passes
     - +0.003 / sign-off, slow corner
     - 0.00
     - +0.020 at the fast corner (sign-off)
     - not read
     - 0 after detailed route, 0 at sign-off
     - 0.972 mm2 of cells, 51.5% of the L core
   * - `48 <48-cell-sizes.rst>`_ (reduced)
     - the reduced revision from the base's placed database, beside the base, with the same changes; SIGNOFF OPEN, as the base
     - +0.237 / sign-off, slow corner
     - 0.00
     - +0.021 at the fast corner (sign-off)
     - not read
     - 0 after detailed route, 0 at sign-off
     - 0.972 mm2 of cells, 56.6% of the reduced L core
   * - `49 <49-reset-overlap.rst>`_
     - the base from the RTL with the overlapping-reset mend, in an empty build folder with the stages of make signoff (commit 5181832); SIGNOFF OPEN on the throughput goal alone, every own check passes
     - +0.264 / sign-off, slow corner
     - 0.00
     - +0.023 at the fast corner (sign-off)
     - not read
     - 0 after detailed route, 0 at sign-off
     - 0.962 mm2 of cells, 51.3% of the L core
   * - `49 <49-reset-overlap.rst>`_ (reduced)
     - the reduced revision from the base's placed database, beside the base; SIGNOFF OPEN, as the base
     - +0.092 / sign-off, slow corner
     - 0.00
     - +0.023 at the fast corner (sign-off)
     - not read
     - 0 after detailed route, 0 at sign-off
     - 0.957 mm2 of cells, 56.2% of the reduced L core
