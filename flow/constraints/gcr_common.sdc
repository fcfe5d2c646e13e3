# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DATA TRANSITIONS
# The specification's limit on any pin's transition is 0.85 ns, a tenth of the
# clk period, where the cells' delay tables still have index points on both
# sides (0.64 and 1.26 ns). Liberty's own ceiling of 2.507 ns is the last index
# of those tables. Every mode holds the same physical nets, so the shift mode's
# longer period does not loosen it. Liberty's max_capacitance stays the load
# limit, since no cell reaches it at this transition.
set_max_transition 0.85 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CORE RESET
# rst_n is asynchronous. It reaches the reset pins of the two gcr_reset_sync
# instances, and with test_mode high every core reset pin and the first stage of
# u_ahb_slave.u_core_reset_status. Its release is resynchronized in functional
# use and held still by the tester in scan, so the path is bounded and has no
# hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# FABRIC TO CORE
# access_req toggles once for each access and is taken into clk by
# u_regs.u_request_sync. The synchronizer absorbs the phase, so only the wire
# to its first stage is bounded, to one clk period.
set_max_delay 8.51 -ignore_clock_latency \
    -from [get_pins u_ahb_slave.access_req*/CLK] \
    -to [get_pins u_regs.u_request_sync.meta_q*/D]
set_false_path -hold \
    -from [get_pins u_ahb_slave.access_req*/CLK] \
    -to [get_pins u_regs.u_request_sync.meta_q*/D]

# access_write, access_index and access_wdata are loaded one hclk cycle before
# access_req toggles and stay unchanged until access_ack returns. The core reads
# them only after the synchronized toggle, at least two clk edges after it
# reaches u_regs.u_request_sync, so they need the same bound and no hold check.
set_max_delay 8.51 -ignore_clock_latency \
    -from [get_pins {u_ahb_slave.access_write*/CLK u_ahb_slave.access_index*/CLK u_ahb_slave.access_wdata*/CLK}] \
    -to [get_clocks clk]
set_false_path -hold \
    -from [get_pins {u_ahb_slave.access_write*/CLK u_ahb_slave.access_index*/CLK u_ahb_slave.access_wdata*/CLK}] \
    -to [get_clocks clk]

# CORE TO FABRIC
# access_ack and core_irq are levels taken into hclk by u_ahb_slave.u_core_sync.
# The bound is the limit for any crossing, which is below one hclk period.
set_max_delay 8.51 -ignore_clock_latency \
    -from [get_pins {u_regs.access_ack*/CLK u_regs.core_irq*/CLK}] \
    -to [get_pins u_ahb_slave.u_core_sync.meta_q*/D]
set_false_path -hold \
    -from [get_pins {u_regs.access_ack*/CLK u_regs.core_irq*/CLK}] \
    -to [get_pins u_ahb_slave.u_core_sync.meta_q*/D]

# access_rdata and access_error are loaded one clk cycle before access_ack
# toggles and stay unchanged until the next access. The front end reads them
# only once it has seen the synchronized acknowledge, at least two hclk edges
# after the toggle reaches u_ahb_slave.u_core_sync.
set_max_delay 8.51 -ignore_clock_latency \
    -from [get_pins {u_regs.access_rdata*/CLK u_regs.access_error*/CLK}] \
    -to [get_clocks hclk]
set_false_path -hold \
    -from [get_pins {u_regs.access_rdata*/CLK u_regs.access_error*/CLK}] \
    -to [get_clocks hclk]
