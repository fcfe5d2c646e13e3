Run 34: first layout of the clock-gated RTL
===========================================

Run 34 is the first layout of release 1.3's RTL, with 156 clock gates, from a
fresh clone with an empty build folder and ``make signoff FLOW_CORES=12
REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6``. Neither attempt reached detailed
routing. A trial of a wider channel between the page-buffer columns ran beside
it on the same RTL (34c below).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Reached
     - Stopped by
   * - 34a
     - d8ed1fa
     - tree stage
     - EST-0104 in the gate balancing
   * - 34b
     - 26af1bc
     - global route, hold repair
     - stopped by hand, hold repair not converging
   * - 34c (channel trial)
     - d8ed1fa with the columns moved
     - global route
     - stopped by hand after the first route

Synthesis gave 48,604 cells and 1,879,526 um2 (run 33: 46,923 and
1,859,093 um2), with 7,446 registers and 156 sg13g2_slgcp_1. The gates add
4,440 um2, and most banks keep their load condition in front of their data,
since the bench's one-cycle scan_en opens every gate, so the hold
multiplexers stay.

34a: gate balancing
-------------------

The tree stage stopped in its post-tree hook::

  GATED SUBTREES: u_record_queue.u_count_stage_gate.u_cell starts +0.284 ns from the ungated mean
  [ERROR EST-0104] inconsistent parasitics state
  Error: cts.tcl, 90 EST-0104

flow/clock_gate_balance.tcl had put a trial buffer ahead of every early gate,
timed them, and removed the ones that made a gate worse with
odb::dbInst_destroy. With 12 gates no buffer had been removed. The timer still
held parasitics for the destroyed nets. Commit 26af1bc measures one stage on
the earliest gate, adds buffers by the count that each gate's error holds and
never removes one, and moves late gates' clock pins with the timer's own
connect_pin and disconnect_pin. The stage then passed: 34 delay buffers for
32 early gates and 50 late gates moved, and every gate's registers ended
within -0.055 to +0.110 ns of the ungated mean at the slow corner (placement
parasitics). Two gates were cloned: the record queue's write and skid gates,
whose registers stand partly by the rec_data pins.

34b: global route
-----------------

Placement took 731 s and the tree 193 s. Global route then left 62 gcells of
overflow after 30 iterations (run 33: none after 15), with 6,239,174 um of
wire against 5,055,472 um, and the timing that it read had collapsed::

  worst slack max -4.37
  worst slack min -3.89
  [INFO RSZ-0046] Found 13707 endpoints with hold violations.

Hold repair stood at -1.220 ns on u_record_queue.retired[0] for more than
10,000 iterations, so the run was stopped. A global route of the same tree
database in a session of its own showed the cause. The register tree's trunk
net delaynet_83_clk, between delaybuf_83_clk and clkbuf_regs_0_clk, spans
494 um from corridor A to corridor B but was routed with 4,680 um round a
column, and its driver took 3.03 ns into 0.947 pF. Every register below that
trunk was clocked about 3 ns late.

The detour comes from the channel between the columns, which now carries
more nets. Half-perimeter wire after the tree, against run 33
(scripts/net_lengths.py on each 4_cts.odb):

.. list-table::
   :header-rows: 1

   * - Nets
     - Run 33
     - Run 34b
   * - signal
     - 2,372,778 um (40,775 nets)
     - 2,507,879 um (42,281 nets)
   * - clock
     - 187,162 um (1,790 nets)
     - 332,177 um (2,640 nets)
   * - scan
     - 720,162 um
     - 927,535 um

The scan chains grew most for their number of nets. flow/scan_stitch.tcl kept
each gate's flops together in the order of the gates' names, so with 156 gates
the chains jumped back and forth across the die between groups. Commit
25cde3c takes the groups in the order of their first flop along the
serpentine. The gated subtrees' own trees and the hold buffers that their
late gates drew make up the clock nets' growth.

The corridor-A-to-B nets, measured on the same global route by
scripts/corridor_nets.py:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 34b
   * - Nets with pins in both corridors
     - 165
     - 275
   * - Routed length over span, mean and worst
     - 1.90, 4.34
     - 3.18, 10.56
   * - Channel use, Metal2 and Metal4
     - 92.9%, 76.7%
     - 94.2%, 71.1%

34c: a wider channel
--------------------

The trial moved each page-buffer column 50.4 um outwards for a channel of
280.16 um in place of 179.84 um, with all 400 pins, the record SRAMs and the
descriptor table in place, and the floorplan check passing (24 of 24). On the
clock-gated RTL its global route ended with 7,037 gcells of overflow and
6,789,945 um of wire, against 62 and 6,239,174 um on the frozen floorplan, and
most of the overflow lay over and beside the west column between the
corridors (x 600 to 1,400 um, y 400 to 1,000 um). The narrower west leg
crowded the logic there more than the wider channel relieved the crossings.
An earlier trial on release 1.2.2's RTL, with a pull of each packer's cells
toward its middle as well, ended with 12,773. The floorplan stays as frozen.

Worst path of run 29
--------------------

scripts/packer_path.tcl reads stream 3's pad_active to crc[7]:

.. list-table::
   :header-rows: 1

   * - Database
     - Slack
     - Path length
     - Ends apart
   * - run 33, placement
     - +0.971 ns
     - 1,904 um
     - 415 um
   * - run 33, tree
     - +0.618 ns
     - 1,919 um
     - 415 um
   * - run 34b, placement
     - +2.809 ns
     - 1,543 um
     - 762 um
   * - run 34b, tree
     - +2.644 ns
     - 1,552 um
     - 762 um

The path no longer limits the clock. Its cause stands: stream 3's registers
still spread over x 28 to 1,152 um and y 465 to 1,542 um. The worst path at
placement is now u_transfer.mux_valid to u_read_mux.prog_data[10] (+0.014 ns),
through the read mux's held select.

Not run
-------

Nothing was routed in detail, and no sign-off command ran on run 34.
