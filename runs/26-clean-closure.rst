Run 26: both revisions from a clean checkout
============================================

Run 26 builds commit 4008b6b from a fresh clone with an empty build folder, in
one uninterrupted ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12``: the base to
GDS, its sign-off with ``--record`` and its own checks, then the reduced
revision from the base's final database, its sign-off and its own checks. The
make ended with an error, since the reduced revision failed its sign-off and
its strict antenna deck. Its
flow inputs differ from run 25's only in flow/eco.tcl, and every stage up to
ECO round 2 gave the same figures as run 25's.

The base
--------

The ECO:

.. list-table::
   :header-rows: 1

   * - Round
     - Start (setup / hold, ns)
     - Found
     - Repairs
   * - 1
     - -2.07 / -0.06
     - 94 slew, 149 capacitance, 19 fanout, 63 setup endpoints
     - 48 and 38 resized, 99 buffers, 421 nets routed again
   * - 2
     - -0.71 / -0.15
     - 39 slew, 116 capacitance, 47 setup and 69 hold endpoints
     - 21 and 3 resized, 14 buffers, 78 hold buffers, 228 nets
   * - 3
     - +0.21 / +0.01
     - two drivers within 1% of a limit (one SRAM output, one SRAM address
       driver), three round-1 buffers; 1 hold endpoint under 20 ps
     - 2 buffered, 3 sized up, then 2 resized, 4 buffers and 1 hold buffer,
       24 nets
   * - 4 (antennas)
     -
     - 28 nets
     - 76 diodes; 1 net still over once routed
   * - 5 (antennas)
     - +0.19 / +0.02
     - no driver within 1% of a limit; 1 net
     - 1 diode, 1 net; 0 nets within 10% of a limit after the route

``signoff run signoff/gcr.toml -D variant=base -j 12 --record``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
     capacitance/func/slow_1p08V_125C: 0 pins over; worst gen_buffer[1].u_page_buffer.u_sram.u_macro/A_DOUT[25] 61.4 fF (at most 64)
     slew/func/slow_1p08V_125C: 0 pins over; worst _52957_/D 2.35 ns (at most 2.507)
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
     slew/func/typ_1p20V_25C: 91.935 ps (at most 150), gen_buffer[3].u_page_buffer.command_data[26]$_DFFE_PP_/CLK; 0 of 7446 pins over
     port_skew/func/slow_1p08V_125C/clk: 0.45253 ns (at most 0.5); 0 of 393 port registers over
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1875 s
   OPEN  goals        2 of 3 items passed
     fail bench_cycles_per_unit: 74.978 (at most 66) [open: ...]
   SIGNOFF OPEN gcr-base (not signed off): 28 passed; open: goals

The worst setup path, slow corner, mode func (sign-off's report):

.. code-block:: text

   Startpoint: u_record_queue.link_previous[5]$_DFF_PN0_
   Endpoint: u_record_queue.match_head[13]$_DFF_PN0_
     2   11.6926    0.1012    0.3556    3.1509 ^ u_record_queue.link_previous[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4  125.4922    0.7939    0.6765    3.8274 ^ fanout9081/X (sg13g2_buf_1)
     6  312.9166    0.9934    1.0131    4.8405 ^ fanout9080/X (sg13g2_buf_2)
     1  166.5193    1.0151    1.3287    6.1693 v _52025_/Y (sg13g2_inv_1)
     4   84.2470    0.4391    0.7130    6.8823 v fanout8218/X (sg13g2_buf_1)
     7  108.6270    0.5596    0.6502    7.5325 v fanout8217/X (sg13g2_buf_1)
     2  158.8985    0.1485    0.3757    7.9082 v wire12652/X (sg13g2_buf_8)
     1    7.8332    0.2332    0.2655    8.1737 ^ _52587_/Y (sg13g2_a22oi_1)
     1    9.6506    0.1836    0.2628    8.4365 v _52590_/Y (sg13g2_nand3_1)
     1  193.4191    1.8910    1.5195    9.9560 ^ _52603_/Y (sg13g2_nor3_2)
                                       10.0476   data arrival time
                                       10.2433   data required time
                                        0.1957   slack (MET)

Seven of its ten stages drive more than 80 fF, and the fanout and wire
buffers take 3.43 of its 7.25 ns from the launch clock pin to D. Where its cells are placed was not read
for this run.

The worst hold path, fast corner, every mode: u_regs.seq_now[24] to
u_ingress.seq_sample[24], +0.0199 ns. Run 25's worst, u_regs.threshold[19] to
u_regs.access_rdata[19] at +0.0042 ns, took the hold buffer of round 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25
     - Run 26
   * - setup, slow corner
     - +0.227 ns
     - +0.203 ns
     - +0.196 ns
   * - hold, fast corner
     - +0.021 ns
     - +0.004 ns
     - +0.020 ns
   * - capacitance, slow corner
     - met
     - 1 pin at 64.89 fF (limit 64)
     - met, worst 61.4 fF
   * - clock-pin slew, typical corner
     - 114.0 ps
     - 91.9 ps
     - 91.9 ps
   * - clk port skew, slow corner
     - 0.453 ns
     - 0.453 ns
     - 0.453 ns
   * - IR drop (VSS / VDD), power
     - 0.054%, 93.5 mW
     - 0.053% / 0.042%, 93.5 mW
     - 0.053% / 0.042%, 93.5 mW
   * - strict antenna deck
     - 18 markers
     - 0 markers
     - 0 markers

Every check that the sign-off command makes passes on the base, and only the
throughput goal stays open under its pending row, after its three measured
attempts. The own checks: scan shift passes on all nine chains, the X check
passes, the floorplan check on the final database passes 23 of 23 at 50.9% of
the L core, and the strict antenna deck gives no marker (`ANTENNA STRICT PASS: 0 markers`).

The reduced revision
--------------------

The reduced revision starts from the base's final database of the same run.
Its ECO:

.. list-table::
   :header-rows: 1

   * - Round
     - Start (setup / hold, ns)
     - Found
     - Repairs
   * - 1
     - +0.01 / -0.05
     - 26 slew, 124 capacitance, 11 fanout, 53 setup endpoints
     - 10 and 7 resized, 37 buffers, 117 nets routed again
   * - 2
     - -0.22 / -0.05
     - 16 slew, 104 capacitance, 34 setup and 10 hold endpoints
     - 4 and 3 resized, 5 buffers, 10 hold buffers, 43 nets
   * - 3
     - +0.21 / +0.02
     - one round-1 buffer within 1% of a limit
     - 1 sized up, 2 nets
   * - 4 (antennas)
     -
     - 14 nets
     - 56 diodes; 1 net still over once routed
   * - 5 (antennas)
     - +0.20 / +0.02
     - 1 net
     - 2 diodes, 1 net routed again; the net was still over afterwards

``signoff run signoff/gcr-reduced.toml -D variant=reduced -j 12 --record``:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 62 s
     fail nets: 1 nets break an antenna rule: net13403 on Metal3 at u_write_path.enable_q[3]$_DFF_PN0_/SCD (ratio 311.58, at most 200.00)
   PASS  electrical   28 of 28 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  clocks       24 of 24 items passed, 199 s
     slew/func/typ_1p20V_25C: 106.7 ps (at most 150), u_ahb_slave.access_index[0]$_DFFE_PN0P_/CLK; 0 of 7446 pins over
     port_skew/func/slow_1p08V_125C/clk: 0.40859 ns (at most 0.5); 0 of 393 port registers over
   PASS  frozen       1 of 1 items passed, 215 s
   PASS  lvs          12 of 12 items passed, 706 s
   PASS  drc          3 of 3 items passed, 1700 s
   SIGNOFF FAIL gcr-reduced (not signed off): 28 passed; failed: antenna; open: goals

Setup +0.173 ns, hold +0.020 ns, die 4,222,301 um2, IR drop 0.072% (VSS) and
0.051% (VDD), power 93.6 mW. The own checks: scan shift and the X check pass,
the floorplan check passes 23 of 23 at 56.0% of the reduced L core, the pin
match finds 376 kept pins in place and 24 south pins 243.14 um higher with 0
mismatches, and the strict deck gives 22 markers (2 on Metal2 and 4 on each
layer from Metal3 to TopMetal2). Where the markers sit was not read; their
layers match one net that breaks the Metal3 rule.

Round 5 had found net13403 over its limit on round 4's wires, put two diodes
on it and routed it again, and nothing checked it after that route but the
report, which showed it at 311.58 on Metal3. Commit c5e70c5 adds a sixth
round that repairs and routes again only where check_antennas still finds a
net over the kit's limits. On a copy of this run's reduced work folder, with
the routed database as round 5's result, round 6 found that one net, added one
diode, routed it, and left 0 violations and 0 nets within 10% of a limit.
The views of both revisions were written from this run (13 files each).
