# SCAN PORT BUDGETS
# Stitched chains make the scan ports real in every mode. They take at least a
# quarter of clk's period outside, as in the SDC (2.13 ns, and 2.5 ns for
# chain 8 on hclk).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.13]
output_ns = [0.0, 2.13]

[[mode]]
name = "func"
sdc = ["flow/constraints/gcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/gcr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/gcr_capture.sdc"]

# CORE RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q", "u_ahb_slave.u_core_reset_sync.meta_q", "u_ahb_slave.u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "rst_n asserts at once and is released after two edges by gcr_reset_sync, on clk for the core and on hclk for the front end's core-side registers"

# With test_mode high both gcr_reset_sync instances pass rst_n straight through,
# so it reaches every reset pin, the clock-gate enables that open in reset and
# the first stage of u_ahb_slave.u_core_reset_status.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers so that the tester controls every reset pin directly, and the tester holds rst_n still through shift and capture (Timing constraints, Exceptions)"

# FABRIC TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.access_req"]
to = ["u_regs.u_request_sync.meta_q"]
reason = "request toggle of the register handshake, which changes once for each access and is taken into clk by the two-stage u_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_write", "u_ahb_slave.access_index", "u_ahb_slave.access_wdata"]
to = ["u_regs.*"]
reason = "held request. The front end loads it one hclk cycle before access_req toggles and keeps it until access_ack returns, and u_regs uses it only under access_go, which follows u_request_sync"

# CORE TO FABRIC
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_ack"]
to = ["u_ahb_slave.u_core_sync.meta_q"]
reason = "acknowledge toggle of the register handshake, taken into hclk by the two-stage u_ahb_slave.u_core_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_irq"]
to = ["u_ahb_slave.u_core_sync.meta_q"]
reason = "interrupt level, taken into hclk by the two-stage u_ahb_slave.u_core_sync ahead of the irq register"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata", "u_regs.access_error"]
to = ["u_ahb_slave.*"]
reason = "held answer. u_regs loads it under access_go one clk cycle before access_ack toggles and keeps it until the next request, and the front end uses it only in CHECK_LAST, two hclk edges after the synchronized acknowledge matched ack_expected"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["slot_req_addr[0]", "slot_req_addr[1]", "slot_req_addr[2]", "slot_req_addr[3]", "slot_req_addr[4]", "slot_req_addr[5]", "slot_req_addr[6]", "slot_req_addr[7]", "slot_req_addr[8]"]
reason = "bits 8 to 0 are the word offset of the physical address, and a request always names a page at offset zero (Trailhead-GCR interface, Data formats)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the front end answers both transfers of each pair alike (Trailhead-GCR interface, Registers)"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
# The chains are stitched in the layout flow. scan_out is tied low in the RTL,
# and scan_en is low in every functional simulation.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
