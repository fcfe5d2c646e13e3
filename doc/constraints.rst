Timing constraints
==================

Trailhead-GCR has two clocks, clk for the core and hclk for the AHB front end,
which are asynchronous to each other. Every port is registered beside its pin
and timed against one of them. The only paths between the two domains are the
register access handshake and the interrupt level, and each of them goes
through a gcr_sync. We constrain the block in three sign-off modes, each in its
own SDC under flow/constraints/, with the shared environment and exceptions in
gcr_common.sdc.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func and capture
     - Period in shift
     - Setup uncertainty
     - Hold uncertainty
   * - clk
     - clk
     - 8.51 ns
     - 40 ns
     - 0.26 ns (0.30 ns in shift)
     - 0.05 ns
   * - hclk
     - hclk
     - 10 ns
     - 40 ns
     - 0.30 ns
     - 0.05 ns

Both clocks stay in one timing session and are never declared as clock groups,
so a path between them that no exception covers is timed at the closest pair of
edges and shows up as a large violation.

Cells and nets are derated by 5% early and late. Every input is driven by
sg13g2_buf_4, clocks included, and every output drives 20 fF.

Data transitions
----------------

Every pin's transition is held to 0.85 ns in every mode by
``set_max_transition`` in gcr_common.sdc. The kit's Liberty gives 2.507 ns as
every pin's ceiling, which is only the last index point of its delay tables,
and run 26 closed with a data pin at 2.35 ns and setup-path stages of 1.0 to
1.9 ns. We derive the block's own limit as follows.

* A tenth of the clk period is 0.851 ns, so a single slow edge can take no more
  than that share of a cycle.
* The delay and transition tables of the standard cells have index points at
  0.64 and 1.26 ns, and the setup and hold tables at 0.52 and 1.26 ns. Above
  1.26 ns only the point at 2.507 ns is left, so a limit of 0.85 ns keeps
  every lookup between two close points.
* The shift mode's longer period does not loosen the limit, because the same
  nets switch in every mode.

The SRAM inputs keep their own Liberty limit of 0.595 ns, which is tighter.

No capacitance limit is added to the SDC. At the slow corner, with an input
transition of 0.85 ns, every output pin of the cell library reaches a 0.85 ns
transition at no more than 45% of its Liberty max_capacitance
(``python3 scripts/transition_limit.py`` on the slow Liberty, worst pins
sg13g2_dfrbpq_1/Q and sg13g2_dfrbp_1/Q at 0.135 pF of 0.300 pF). The transition
limit therefore binds first on every cell, and Liberty's max_capacitance
stays as the load limit, which also covers the SRAM outputs (64 fF).

The flow repairs to the limit less its 30% slew margin, and the ECO mends any
driver within 1% of it after routing.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - test_mode
     - scan_en
     - Clocks
   * - func
     - gcr_func.sdc
     - 0
     - 0
     - 8.51 ns and 10 ns
   * - shift
     - gcr_shift.sdc
     - 1
     - free, timed
     - 40 ns
   * - capture
     - gcr_capture.sdc
     - 1
     - 0
     - 8.51 ns and 10 ns

Capture is the functional mode with test_mode high, so gcr_capture.sdc sets its
case analysis and then sources gcr_func.sdc.

The layout flow reads gcr_func.sdc as its only SDC. It does not set
SIGNOFF_MODE, and the case analysis in that file applies only when SIGNOFF_MODE
is func, so the flow leaves test_mode and scan_en free. The flow therefore sees
the scan paths and repairs their hold. In the flow, scan_en has a minimum input
delay on each clock and no maximum one, because its setup matters only at the
shift period and a functional-period check from one domain into the other would
be meaningless. test_mode gets the same minimum delays, since it is static in
every mode. The flow times rst_n through the reset bypass as in capture.

scan_replace, which runs in the floorplan stage, leaves every exception that
names a replaced flop with an empty pin list, and write_sdc then writes
commands that the next stage cannot read. The floorplan hook therefore clears
the constraints and reads gcr_func.sdc again after scan_replace.

ORFS reads a copy of the SDC from its results folder. gcr_func.sdc then finds
gcr_common.sdc beside the file named by SDC_FILE. A flow step that sources the
SDC again after clock tree synthesis should source the original file.

Port budgets
------------

Input and output delays count from the mean clock arrival at the registers
(at_mean_arrival from the sign-off command's SDC library), so they stay right once the clock
tree is built. Every minimum delay is 0 ns, so every clocked port keeps its hold
check. The time left inside is the period less the budget and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in and out
     - Left inside
   * - ingress_valid, ingress_last, ingress_data, ingress_ready
     - clk
     - 3.4 ns
     - 4.85 ns
   * - prog_valid, prog_last, prog_data, prog_footer
     - clk
     - 3.4 ns
     - 4.85 ns
   * - slot_req_valid, slot_req_addr, slot_gnt_valid, slot_gnt_die, die_busy,
       die_done_valid, die_done_id, die_done_fail
     - clk
     - 4.6 ns
     - 3.65 ns
   * - rec_valid, rec_data, rec_ready
     - clk
     - 4.3 ns
     - 3.95 ns
   * - ahb_*, hresetn, irq
     - hclk
     - 4.5 ns
     - 5.2 ns
   * - scan_in[7:0], scan_out[7:0]
     - clk
     - 2.13 ns
     - 6.12 ns
   * - scan_in[8], scan_out[8]
     - hclk
     - 2.5 ns
     - 7.2 ns

Scan ports take a quarter of their clock's period in every mode, because
scan_out is driven by the last register of its chain once the chains are
stitched and would otherwise be an unconstrained endpoint in func. The
sign-off configuration holds them in func and capture to at least 2.13 ns
outside, a quarter of clk's period, which chain 8's 2.5 ns on hclk also
meets. In shift,
every port takes 10 ns of the 40 ns period on the clock of its domain, and
scan_en has a delay on both clocks because it reaches both domains. rst_n has no
input delay and test_mode is held by case analysis in every sign-off mode.

Exceptions
----------

Every exception is a bound of at most 8.51 ns with set_max_delay
-ignore_clock_latency, paired with set_false_path -hold on the same paths. The
bound is one period of the receiving clock, capped at the specification's limit
of 8.51 ns for any such bound, which is what binds from clk to hclk. The same
exceptions apply in all three modes.

.. list-table::
   :header-rows: 1

   * - Paths
     - Reason
     - Proof
   * - rst_n to every endpoint
     - rst_n is asynchronous. It reaches the reset pins of u_core_reset_sync and
       u_ahb_slave.u_core_reset_sync, and with test_mode high every core reset
       pin and the first stage of u_ahb_slave.u_core_reset_status. Its release
       is resynchronized in func and held still by the tester in scan.
     - The crossing check shows that in func the raw reset reaches only the two
       synchronizer chains (scheme reset). The test modes are listed with
       their reason (scheme other).
   * - u_ahb_slave.access_req to u_regs.u_request_sync.meta_q
     - Request toggle, one change per access, into a two-stage synchronizer.
     - Crossing check, scheme synchroniser.
   * - u_ahb_slave.access_write, access_index and access_wdata to clk
     - Held data. They are loaded one hclk cycle before access_req toggles and
       stay unchanged until access_ack returns. The core uses them at least two
       clk edges after the toggle reaches u_request_sync.
     - Crossing check, scheme qualified, with the enable following from
       u_request_sync.
   * - u_regs.access_ack and u_regs.core_irq to u_ahb_slave.u_core_sync.meta_q
     - Acknowledge toggle and interrupt level into a two-stage synchronizer.
     - Crossing check, scheme synchroniser.
   * - u_regs.access_rdata and access_error to hclk
     - Held answer. It is loaded one clk cycle before access_ack toggles and
       stays unchanged until the next access. The front end uses it at least
       two hclk edges after the toggle reaches u_core_sync.
     - Crossing check, scheme qualified, with the enable following from
       u_core_sync.

Since the held data leave their registers before the toggle and the receiver
waits at least two edges after the toggle arrives, the data have more than one
receiving period of margin over the toggle at either bound. A hold check on
these paths has no meaning, because the two clocks have no fixed phase.

The case analysis of each mode is listed in the table of modes above. No clock
groups, disabled arcs, multicycle paths or generated clocks are used. The
specification sets no maximum slew or fanout, so the SDC sets neither, and the
Liberty fanout limit of 8 applies.

Names that the constraints rely on
----------------------------------

The patterns match the flat netlist, in which a register is named after its
RTL signal with the instance path in front (for example
u_regs.u_request_sync.meta_q). The RTL must keep these names, and a rename must
be made in gcr_common.sdc and in the crossing list of the sign-off
configuration together. A pattern that matches nothing fails sign-off.

.. list-table::
   :header-rows: 1

   * - Name
     - Use
   * - rst_n, test_mode, scan_en, scan_in, scan_out
     - Ports named by the reset bound, the case analysis and the scan budgets
   * - u_ahb_slave.access_req, access_write, access_index, access_wdata
     - Sources of the fabric-to-core bounds
   * - u_regs.u_request_sync.meta_q
     - First stage of the request synchronizer
   * - u_regs.access_ack, core_irq, access_rdata, access_error
     - Sources of the core-to-fabric bounds
   * - u_ahb_slave.u_core_sync.meta_q
     - First stage of the acknowledge and interrupt synchronizer
   * - CLK and D
     - Clock and data pins of the kit's flip-flops, scan flip-flops included

Checks run
----------

The three SDC files were loaded in OpenSTA on a flat Yosys synthesis of the RTL
against the slow Liberty, with stand-in modules for gcr_arbiter and
gcr_record_queue, which were not written yet. Every name matched, and check_setup
reported only rst_n, which is bounded by its set_max_delay instead of an input
delay, and in the test modes the first stage of u_core_reset_status, which only
rst_n reaches there and which func times. Every path between clk and hclk
ended under one of the bounds above, apart from scan_en in shift, which is
timed against both clocks at 40 ns. An early sign-off run on that netlist
passed the sdc, constrained and exceptions checks in all three modes, and the
crossing check passed on it with the crossing list. A copy of the files with
one synchronizer pattern misspelt failed both the OpenSTA load and the early
run.

In that synthesis, the longest bounded path ran from access_index through the
register read decode to access_rdata, at 8.20 ns against the 8.27 ns allowed.
This is a pre-placement estimate, but it makes that path the crossing to watch
in layout.

On the first placed database of the layout flow (Run 01 in the run records,
with stand-ins for the two unwritten units), check_setup in OpenROAD listed only
rst_n as an input without a delay in all three modes, and the first stage of
u_core_reset_status as unconstrained in capture and shift. It also listed the
10,018 scan data and enable pins that have no driver until the chains are
stitched. An early sign-off run on that database, with the three modes entered
in the sign-off configuration, passed the lock, sdc, constrained and exceptions
checks (SIGNOFF PARTIAL, the best an early run gives).

Every CI run places the design and then reads the three files again on the
placed database with scripts/check_placement.tcl (make check-placement). The
run fails on any STA warning while a file is read, which is how OpenSTA reports
a name that matches nothing, and on any endpoint that check_setup lists as
unconstrained or unclocked in any mode. Two kinds of listed endpoint are not
counted:

* the SCD and SCE pins of scan flip-flops that have no net yet, because the
  chains are stitched after placement (13,476 pins on the committed RTL), and
* an endpoint that a set_max_delay bounds, such as the first stage of
  u_core_reset_status in capture and shift, which check_setup lists although
  the bound times it.

On the placed database of Run 11 all three modes were clean. A copy of the
files with a set_input_delay on a missing port (ingress_spare) failed with
STA-0366 in func and capture, and a copy without the record output delays
failed with 65 unconstrained endpoints (rec_data and rec_valid).
