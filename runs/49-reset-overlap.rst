Run 49: both revisions from the RTL with the overlapping-reset mend
===================================================================

The short-reset repair of run 47 left a hang in the AHB front end. When a
core reset ended while hresetn was still low, core_reset_caught stayed set,
because it was cleared only through u_core_reset_status, which hresetn holds
at 0. With test_mode low the next access then waited in WAIT for good, since
access_req does not change while the flag is set. With test_mode high the
status rose only after the fabric release, so accesses got ERROR for about
four hclk cycles from there, however long before rst_n had risen. The flag
is now also cleared at every hclk edge that the first settle stage shows in
fabric reset (commit 5181832), and the extra-bench runs reset_overlap and
reset_overlap_test_mode fail on the RTL before the mend and pass after it
(doc/verification.rst).

Run 49 builds both revisions from that RTL in an empty build folder,
with the stages of make signoff at commit 5181832 (make place, then make
finish for each revision side by side, base on 8 threads and reduced on 6,
then make signoff-both with SIGNOFF_CORES=6). The flow is run 48's.

Netlist
-------

The mend is one term in the enable of core_reset_caught. Synthesis maps the
flag's next state to one sg13g2_nand3_1 of the flag, the status and
settle_stages[0] (the flag is stored inverted in an sg13g2_dfrbpq_1). The
bench check passes on the RTL with 74.713 cycles a unit on the workload, as
before the mend. In CI on commit 5181832 (773 s, fresh clone, empty HOME),
mutants gave 29 of 30 and 20 of 20 in control, coverage 1,674 of 1,674 lines
and 564 of 564 branches, and make equiv-gating proved the RTL equal to the
reference with the same line (commit b386158).

Stages
------

Stage times from build/stage-times.txt:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Reduced
   * - Synthesis, floorplan, placement
     - 64, 50 and 423 s
     - 13 s from the base's placement
   * - Tree
     - 366 s, 2,280 tree buffers sized to 1,433 sg13g2_buf_4, 824 sg13g2_buf_8 and 23 sg13g2_buf_16 (0.103 to 0.041 mm2), 838 hold buffers
     - 338 s, the same sizes, 842 hold buffers
   * - Global route
     - 2,119 s, 95 hold buffers, ended at +0.06 and -0.10 ns
     - 1,848 s, 8 hold buffers, ended at -0.15 and -0.05 ns
   * - Detailed route
     - 1,139 s, 0 violations, 4,470,342 um
     - 1,453 s, 0 violations, 4,475,570 um
   * - ECO
     - 3,279 s; round 1 sized 6,583 cells down (0.035 mm2) and routed 9,018 nets again; ended at +0.26 and +0.02 ns
     - 3,493 s; 6,568 cells (0.035 mm2), 8,966 nets; ended at +0.09 and +0.02 ns
   * - Trim
     - 103 s, no knot and no endpoint under 0.05 ns
     - 109 s, the same
   * - Clock
     - 1,154 s; 7 port registers moved; worst register clock pin at the typical corner 124.8 ps, no split
     - 874 s; 7 port registers moved; 137.3 ps, no split
   * - Finish
     - 310 s
     - 304 s

Run 48's knot on the ingress age path did not form in this placement, so
the trim stage found nothing to do.

The clock stage's own session read -0.11 ns of hold after the port round in
the base, and the finish report put u_record_queue.rec_data[38] at 0.00 ns.
That session loads both corners. With the sign-off command's fast-corner
SPEF and the final SDC alone, OpenSTA read +0.023 ns on the same endpoint
and no hold miss at the slow corner either.

Sign-off
--------

``make signoff-both`` ran both revisions' sign-off commands side by side at
6 threads (3,485 s for the base, 3,355 s for the reduced revision), with the
own checks beside them. The views were then written for both revisions, and
make interface-compare passed in both (pin tables and LEF pin parts equal to
release 1.2.2's, and the self-test's moved pin found).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 48
     - Base, run 49
     - Reduced, run 48
     - Reduced, run 49
   * - Verdict
     - SIGNOFF OPEN, 28 pass
     - SIGNOFF OPEN, 28 pass
     - SIGNOFF OPEN, 29 pass
     - SIGNOFF OPEN, 29 pass
   * - Setup, slow corner
     - +0.003 ns
     - +0.264 ns
     - +0.237 ns
     - +0.092 ns
   * - Hold, fast corner
     - +0.020 ns
     - +0.023 ns
     - +0.021 ns
     - +0.023 ns
   * - Clock-pin slew, typical corner
     - 139.1 ps
     - 124.7 ps
     - 125.8 ps
     - 137.3 ps
   * - Port registers from the mean arrival (clk, slow corner)
     - 0.463 ns
     - 0.352 ns
     - 0.346 ns
     - 0.375 ns
   * - DRC, LVS, IR drop
     - 0, clean, 0.038%
     - 0, clean, 0.036%
     - 0, clean, 0.037%
     - 0, clean, 0.036%
   * - Power on the workload, clock power
     - 49.30, 13.48 mW
     - 51.69, 15.93 mW
     - 49.23, 13.28 mW
     - 51.41, 15.79 mW
   * - Cells, utilization of the L core (own check)
     - 0.972 mm2, 51.5%
     - 0.962 mm2, 51.3%
     - 0.972 mm2, 56.6%
     - 0.957 mm2, 56.2%

The goals check is open in both on the pending throughput goal alone (74.713
cycles a unit against 66, unchanged by the mend). The own checks pass in
both: the floorplan check (24 items), scan shift through the nine chains,
the X check, the strict antenna deck (0 markers) and the reduced revision's
pin match. The base's worst setup path is now
u_record_queue.report_die[2] to program_fail_addr[22], and the reduced
revision's u_ingress.verdict_good to gen_stream[2].u_packer.crc[0].

Clock power is 2.4 mW higher than in run 48 in the base and 2.5 mW in the
reduced revision, with the same tree sizing step on a new placement
(2,280 tree buffers and 0.041 mm2 after sizing in the base, against 2,176
and 0.038 mm2). Its cause was not
looked into, and the clock power goal (24.42 mW) is still met.

What was not run
----------------

- make signoff was not run as one command from a fresh clone. Its three
  steps ran one after another in the working checkout at commit 5181832,
  in an empty build folder.
- Gate-level simulation of the two new runs is not part of the sign-off
  command's gatesim check, which runs design.json's twelve.
