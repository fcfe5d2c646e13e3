Run 42: detoured clock nets at global route
===========================================

We routed run 40's tree database (4_cts.odb and 4_cts.sdc, commit 462ca92)
again in sessions of our own, at 3 threads, to find a change that the
global-route stage could make after its first route, so that its hold repair
sees a clock close to the one the tree was built for. Every session repeats
the stage's first route (PRE_GLOBAL_ROUTE_TCL, pin_access, global_route with
GLOBAL_ROUTE_ARGS), sets ``::clock_tree_built``, reads GCR_SDC again,
propagates the clocks and estimates global-route parasitics. No repair was
run. The first route gave run 40's figures in every session: 14 gcells of
overflow (3 on Metal3, 11 on Metal5), 5,756,047 um of wire, 396 to 462 s.

The change that works is flow/grt_clock_first.tcl (proc
``gcr_grt_clock_first``). It routes the detoured clock nets again before the
signal nets that had filled their way. The worst register clock arrival
falls from 6.398 ns to between 3.93 and 3.99 ns, and 346 to 484 hold
endpoints stay below zero in place of 7,105. Setup depends on which signal
nets give way, and in the committed order one of them took a long detour
(see below). The stage does not call the step yet.

Cause
-----

The first route takes 44 clock nets at least 400 um and 1.5 times beyond
their half-perimeter. Their guides show where the room runs out. Corridor A
is full on the across layers at both ends of the west column, and the
overflow report puts its Metal3 and Metal5 gcells there (x 633 to 648 um and
x 1,390 um, y 677 to 777 um). Two of the nets show how:

- clknet_4_2_0_clk_regs has its driver and all four loads in corridor A,
  between x 512 and 874 um. Its route leaves the corridor at x 1,411 um,
  passes below gen_buffer[0]'s SRAM at y 468 um and comes back up the
  column's west side, 2,347 um for a span of 385 um.
- delaynet_80_clk, from delaybuf_80_clk in corridor A to delaybuf_81_clk in
  corridor B, goes the same way round gen_buffer[0] and then up the west end
  of the column, 3,218 um for 472 um.

On such a route the wire's own resistance sets the delay, not the driver.
The baseline's worst setup path reads so, with fanout, cap, slew, delay and
time in the columns::

     2    0.393    0.135    1.118    1.315 ^ wire14750/X (sg13g2_buf_16)
     1    0.679    0.081    0.147    1.765 ^ delaybuf_80_clk/X (sg13g2_buf_16)
     1    0.034    0.098    1.344    3.108 ^ delaybuf_81_clk/X (sg13g2_buf_16)
     4    0.512    0.090    0.181    4.591 ^ clkbuf_4_2_0_clk_regs/X (sg13g2_buf_16)
     2    0.071    0.101    1.199    5.790 ^ clkbuf_6_8_0_clk_regs/X (sg13g2_buf_16)
                   0.035    0.000    6.195 ^ u_core_reset_sync.sync_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The reset synchronizer whose port skew failed run 40's sign-off is clocked
at 6.195 ns here, against a mean of 4.612 ns. With placement parasitics in
the same session its clock arrives within 0.3 ns of the mean.

Clock nets of the first route with the most wire capacitance (slow corner,
routed length from the guides):

.. list-table::
   :header-rows: 1

   * - Net
     - Wire (pF)
     - Half-perimeter (um)
     - Routed (um)
   * - clknet_3_1_1_clk
     - 0.694
     - 945
     - 3,377
   * - delaynet_27_clk
     - 0.665
     - 677
     - 3,247
   * - delaynet_80_clk
     - 0.663
     - 472
     - 3,218
   * - clknet_0_u_pool.gen_page_fields[3].page_footer_clk
     - 0.531
     - 364
     - 2,707
   * - clknet_3_6_0_hclk
     - 0.483
     - 1,782
     - 2,549
   * - clknet_3_0_0_hclk
     - 0.480
     - 1,688
     - 2,541
   * - clknet_3_6_1_clk
     - 0.454
     - 848
     - 2,146
   * - clknet_4_2_0_clk_regs
     - 0.447
     - 385
     - 2,347
   * - clknet_0_u_pool.gen_page_fields[1].page_footer_clk
     - 0.428
     - 384
     - 2,232
   * - clknet_6_48_0_clk_regs
     - 0.428
     - 416
     - 1,980
   * - net14750
     - 0.422
     - 1,115
     - 2,189
   * - clknet_7_96__leaf_clk_regs
     - 0.415
     - 466
     - 1,937
   * - clknet_7_80__leaf_clk_regs
     - 0.400
     - 515
     - 2,146
   * - delaynet_19_clk
     - 0.399
     - 187
     - 1,901
   * - clknet_2_2_0_u_record_queue.build_clk
     - 0.391
     - 887
     - 1,850
   * - clknet_2_0_0_u_record_queue.build_clk
     - 0.374
     - 758
     - 1,764
   * - net14749
     - 0.360
     - 902
     - 1,764
   * - delaynet_39_clk
     - 0.348
     - 686
     - 1,634
   * - clknet_4_7_0_clk_regs
     - 0.326
     - 497
     - 1,584
   * - clknet_6_43_0_clk_regs
     - 0.324
     - 895
     - 1,512

Trials
------

Each trial started from the tree database and its own first route:

- Repeaters. A sg13g2_buf_16 was placed every 1,000 um along the guides to
  the farthest load of each detoured net, on the nearest gcell clear of the
  SRAMs, and took the loads whose route passes it. The 40 repeaters were
  legalized (41.5 um at most) and routed incrementally in 26 s, and a second
  round put 9 more on what was still detoured. The detours stay, so each
  repeater only adds its own delay, and one piece (grt_clock_net_13, 109 um
  apart) came back with 2,959 um of route.
- Clock first in one incremental route. The signal nets in the way lost
  their pins and the clock nets were made dirty by taking a load off and
  putting it back. The clock nets kept their routes and the arrivals
  were those of the baseline, so the router seems to route a net again only
  when its pins have changed. The rerouted signal nets took setup to -4.62 ns.
- Clock first in three incremental routes, the step described below. It
  ran three times. The first two of those chose the signal nets in an order
  that changed from session to session (1,284 and 1,271 nets). The third
  chose them by name, as the committed step does. A second pass on the 25
  nets still detoured after the first took 765 more signal nets and gained
  nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Repeaters, round 1
     - Repeaters, round 2
     - Clock first, one route
     - Clock first, trial 3
     - Clock first, trial 4
     - Trial 4, second pass
     - Clock first, by name
   * - Worst setup, hold (ns)
     - -3.23, -1.71
     - -3.24, -1.82
     - -3.37, -1.95
     - -4.62, -1.71
     - -1.04, -0.42
     - -1.02, -0.30
     - -1.02, -0.35
     - -5.80, -0.32
   * - TNS setup, hold (ns)
     - -1,314.0, -2,400.9
     - -1,418.2, -2,398.7
     - -1,724.0, -1,810.6
     - -1,606.0, -2,405.7
     - -56.7, -47.7
     - -58.4, -26.0
     - -61.6, -35.6
     - -296.3, -34.4
   * - Hold endpoints below 0 and below 0.06 ns
     - 7,105, 7,775
     - 7,736, 8,884
     - 6,875, 8,202
     - 7,070, 7,760
     - 484, 796
     - 346, 591
     - 397, 709
     - 389, 678
   * - clk register arrival, min, mean, max (ns)
     - 3.958, 4.612, 6.398
     - 4.285, 4.906, 6.573
     - 4.285, 4.851, 6.700
     - as first route
     - 2.937, 3.233, 3.989
     - 2.937, 3.225, 3.928
     - 2.951, 3.228, 3.998
     - 2.979, 3.275, 3.962
   * - Standard deviation of the arrival (ns)
     - 0.531
     - 0.528
     - 0.486
     - 0.531
     - 0.198
     - 0.184
     - 0.181
     - 0.181
   * - Clock route, from the guides (um)
     - 407,976
     - 415,601
     - 415,939
     - 407,976
     - 378,089
     - 378,067
     - 378,081
     - 378,125
   * - Time of the change (s)
     -
     - 26
     - 26
     - 63
     - 74
     - 66
     - 45
     - 63

The arrivals are arrival_max_rise over the 7,343 clk registers (the slow
corner sets the maximum). With placement parasitics the same tree reads
2.919, 3.169 and 3.459 ns (0.053 ns standard deviation) and no hold endpoint
below zero. Signal nets hold 4,066,414 um of guides after the first route
and 4,053,361 um after the change in trial 4, so the signal nets that gave
way did not grow in total.

After the change, delaynet_80_clk is routed with 964.8 um, clknet_4_2_0_clk_regs
with 424.8 um and net14750 with 1,152 um::

  [INFO GRT-0237] Net delaynet_80_clk global route wire length: 964.80um
  [INFO GRT-0237] Net clknet_4_2_0_clk_regs global route wire length: 424.80um
  [INFO GRT-0237] Net net14750 global route wire length: 1152.00um

and the reset synchronizer's clock arrives at 3.240 ns::

     2    0.287    0.104    0.375    0.568 ^ wire14750/X (sg13g2_buf_16)
     1    0.212    0.083    0.135    1.007 ^ delaybuf_80_clk/X (sg13g2_buf_16)
     1    0.034    0.042    0.267    1.274 ^ delaybuf_81_clk/X (sg13g2_buf_16)
     2    0.071    0.048    0.153    2.865 ^ clkbuf_6_8_0_clk_regs/X (sg13g2_buf_16)
                   0.035    0.000    3.240 ^ u_core_reset_sync.sync_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

In trial 3 the worst setup path left is a data path, u_transfer.mux_valid to
u_read_mux.prog_data[35] at -1.044 ns, and the worst hold path is a scan
shift between two record-queue gate subtrees (u_record_queue.stream[34] to
seq[5]/SCD, -0.417 ns).

The order by name took 1,427 signal nets. One of them, _16518_ (4 pins
within 77 um, driven by the sg13g2_nor2_1 _52967_), came back with 2,520 um
of route in place of 144 um and set the worst setup to -5.80 ns::

     3    0.542    6.891    4.977   14.122 ^ _52967_/Y (sg13g2_nor2_1)

The stage's repair_design, which runs next, buffers such a net, but it was
not run here. The choice of the nets that give way sees neither their drive
nor their slack, and that is the step's weak point.

The step
--------

``gcr_grt_clock_first`` picks the clock nets whose guides run at least 400 um
and 1.5 times beyond their half-perimeter. For each of them it finds the
shortest way on the gcell grid from the driver to its loads. Such a way may
cross an SRAM along Metal5 but never run up or down over one, nor pass the
notch's obstruction. Every signal net with a guide in the way's direction in
one of those gcells is a candidate there, and two are taken for each gcell,
the nets already taken first and then by name. Three incremental routes
follow. The first takes the pins off those signal nets and off the clock
loads, so that their routes are dropped. The second gives the clock nets
their loads back and routes them alone into the room left. The third gives
the signal nets their pins back and routes them round the clock nets. Nets
with a port are never taken. The step then checks that every pin is back on
its own net and stops with an error otherwise. The check was seen to fail on
a list that paired clkbuf_6_8_0_clk_regs/A with delaynet_80_clk::

  CHECK FAILED AS EXPECTED: GRT CLOCK FIRST: clkbuf_6_8_0_clk_regs/A is not back on delaynet_80_clk

The stage would source the file and call ``gcr_grt_clock_first`` right after
its first global_route, ahead of set_propagated_clock and the first
estimate_parasitics.

Each session was started from the work tree's root as::

  make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
    WORK_HOME=<scratch>/work NUM_CORES=3 STREAMS=4 EXTRA_VERILOG_FILES= run \
    RUN_SCRIPT=<trial script> RUN_LOG_NAME_STEM=<trial> RESULTS_DIR=<copy of the tree database> \
    LOG_DIR=<scratch> REPORTS_DIR=<scratch>

Not checked
-----------

- How far the figures move with the choice of signal nets. Trials 3 and 4
  ran the same step with two different orders and read -0.42 and -0.30 ns of
  hold, and the order by name gave the setup regression above.

- The overflow after the change. The incremental routes print GRT-0115 and
  no congestion report, so whether the signal nets that gave way added
  overflow was not read.
- Detailed routing of the new guides, and the repairs. No hold repair ran
  on the new clock, so its time and area are not known.
- The reduced revision, the fast corner's arrivals and the hclk registers.
- The repeaters' proc is not committed, since the trial lost.
