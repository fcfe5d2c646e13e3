Run 43: the base with the clock nets routed first
=================================================

Run 43 builds release 1.3's base at commit 276fe62 in a copy of run 41's
build folder (``make signoff-variant VARIANT=base FLOW_CORES=10
SIGNOFF_CORES=10``). Synthesis, floorplan, placement and the tree found their
inputs unchanged, so its tree database is run 40's. The global-route stage
now routes the detoured clock nets again ahead of the signal nets in their
way right after its first route (flow/grt_clock_first.tcl, run 42), and
legalizes setup repair's cells before hold repair. Every later stage ran
again.

Global route
------------

The first route matched run 40's (14 gcells of overflow, 5,756,047 um, 420
s). The step then took 44 clock nets and 1,427 signal nets in their way::

  GRT CLOCK FIRST: 44 clock nets, 1427 signal nets in their way
  worst slack max -5.80
  worst slack min -0.32

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Run 40
     - Run 43
   * - Before repair, setup and hold
     - -3.23 and -1.71 ns
     - -5.80 and -0.32 ns
   * - Electrical repair
     - 732 buffers in 414 nets, 938 s
     - 729 buffers in 409 nets, 1,313 s
   * - Setup repair
     - 78 buffers, 259 s, to -0.61 ns
     - 25 buffers, 135 s, to +0.104 ns
   * - Hold repair
     - 9,699 endpoints, 9,689 s, stopped at -0.553 ns (RSZ-0064)
     - 602 endpoints, 85 buffers, 1,213 s, met with the 0.06 ns margin
   * - End of stage, setup and hold
     - -2.32 and -0.55 ns
     - -0.82 and 0.00 ns
   * - Stage time
     - 11,598 s
     - 3,470 s

The -5.80 ns before repair came from signal nets that gave way, as in run 42,
and the electrical repair buffered them. The antenna repair ran outside the
incremental session after GRT-0045 again (183 diodes). The stage ended with
slews up to 1.97 ns against 0.85 on a few data nets, which the ECO's first
round repairs. Detailed routing ended with no violation and 4,486,562 um of
wire (4,709,271 in run 40), in 1,945 s.

ECO, trim and clock stage
-------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, hold at start (ns)
     - What it did
   * - 1
     - -0.39, -0.09
     - repair_design and setup repair (45 buffers in 63 nets), 224 nets routed again
   * - 2
     - +0.21, -0.08
     - 64 hold endpoints, 69 hold buffers, 183 nets
   * - 3
     - +0.20, +0.02
     - wire17230 sized up, no clock repeater, 4 nets
   * - 4
     - not read
     - 10 diodes, 6 nets
   * - 5 and 6
     - +0.20, +0.02
     - nothing to repair

Run 40's rounds started at -1.70 and -0.37 ns and needed clock repeaters on
three detoured trunk nets (round 3, 1,367 nets routed again). The ECO stage
took 2,336 s (2,977 in run 40). The trim stage found no endpoint under +0.05
ns (131 s). The clock stage's first round found no port register to move::

  PORTS: clk mean register arrival 3.017 ns over 7343 registers
  PORTS: 473 port registers, 0 more than 0.45 ns from their mean

The mean register arrival on the flow's extraction is 3.017 ns, against
3.565 ns in run 41 on the same tree.

The slew round found the worst register clock pin at 64.4 ps at the typical
corner (204.1 ps before the split in run 41) and split no net. The clock
stage took 535 s and the finish stage 411 s.

Sign-off of the base
--------------------

The base's sign-off ran at 10 threads beside the reduced revision's flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 43
   * - Worst setup, slow corner
     - +0.001 ns (die_done_id[0] into u_arbiter.done_die[0])
     - +0.203 ns (u_transfer.mux_valid into u_read_mux.prog_data[59])
   * - Worst hold, fast corner
     - +0.023 ns
     - +0.020 ns (a scan input of u_ingress.skid_data[12])
   * - clk register arrival, slow corner
     - mean 3.393 ns, deviation 0.247 ns, 3.05 to 4.20 ns
     - mean 2.873 ns, deviation 0.123 ns, 2.64 to 3.43 ns
   * - Port registers from the mean
     - +0.471 to -0.292 ns
     - +0.318 to -0.170 ns
   * - Cells, utilization of the L core
     - 1.149 mm2, 55.8%
     - 1.061 mm2, 53.7%
   * - Delay cells
     - 6,813, 0.111 mm2
     - 1,605, 0.026 mm2

The register figures were read from sign-off's own timing tables (sink rows,
and the worst setup path of each endpoint). The base gives SIGNOFF OPEN, with 27 checks passing at 10 threads in 3,306 s::

  SIGNOFF OPEN gcr-base (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals check holds the throughput (74.713 cycles a unit) and the clock
power (27.587 mW, 28.255 in run 41), both pending. DRC found no violation,
IR drop was 0.050%, and the workload took 64.63 mW (66.15 in run 41). Own
checks: scan shift (9 of 9 chains), the X check and the strict antenna deck
(0 markers, 1,607 s) pass, and the floorplan check fails on utilization alone
(53.7%). The views were written again, and make interface-compare passes
against release 1.2.2.

Utilization is still over the floorplan check's band. Buffers and inverters
take 0.252 mm2 at the end, against 0.122 mm2 after placement, and the tree
stage added 0.114 mm2 of that (run 40's 4_cts.odb, which run 43 shares).

Reduced revision (runs 44 and 45)
---------------------------------

Run 44 tried commit 276fe62's global route on the reduced revision of run
41's base, at 5 threads, while run 43 ran. Its floorplan and tree were run
41's. The clock-first routes took 38 clock nets and 1,336 signal nets, and
the stage read -0.97 ns of setup and -0.27 ns of hold afterwards (-5.64 and
-4.35 ns in run 41). Hold repair met 98 endpoints with 63 buffers in 158 s,
and the stage ended in 1,680 s, at -4.30 ns of setup on two endpoints after
the antenna repair (198 diodes), with its worst slews at diodes'
nets. Detailed routing ended with no violation and 4,806,878 um of wire. The
run was then stopped, since its base is not run 43's.

Run 45 is the reduced revision of run 43's base, at 5 threads. Its global
route took 38 clock nets and 1,240 signal nets, read -2.03 and -0.36 ns after
them, met 235 hold endpoints with 142 buffers in 336 s, and ended at +0.20
and -0.05 ns in 1,407 s. Detailed routing ended with no violation in 2,580
s, the ECO stage took 3,175 s, and after the trim, clock and finish stages
the flow's final report read +0.25 ns of setup and +0.02 ns of hold, with
the worst clock-pin slew at 102.0 ps at the typical corner. The floorplan
check read utilization at 59.3%, against the reduced band of 52 to 58%.
Neither the sign-off command nor the other own checks were run on it,
because run 47 built both revisions again from RTL with one more repair.

Smaller tree buffers (run 46)
-----------------------------

Run 46 built the tree again from run 43's placed database with the builder's
buffer list limited to sg13g2_buf_4 and sg13g2_buf_8 and a sg13g2_buf_16
root (CTS_ARGS with -buf_list and -root_buf, on the make command line, at 5
threads), and ran the global-route stage's first route and clock-first
routes on it, with no repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43's tree
     - Run 46's tree
   * - Clock-net drivers
     - 2,275 sg13g2_buf_16 and 187 sg13g2_buf_8, 0.108 mm2
     - 1,311 sg13g2_buf_16 and 1,183 sg13g2_buf_8, 0.087 mm2
   * - Buffers and inverters after the tree stage
     - 0.236 mm2
     - 0.214 mm2
   * - Clock-first routes
     - 44 clock nets, 1,427 signal nets
     - 45 clock nets, 1,368 signal nets
   * - After them, setup and hold (global route)
     - -5.80 and -0.32 ns, 389 hold endpoints in run 42
     - -1.55 and -0.63 ns, 509 hold endpoints
   * - clk register arrival, slow corner (global route)
     - 2.98 to 3.96 ns, deviation 0.181 ns (run 42)
     - 3.31 to 4.53 ns, deviation 0.209 ns

The list saves 0.022 mm2 at the tree stage, about half a point of
utilization, against the 1.7 points that run 43's base is over the band. No
repair, routing or power reading was made on it.
