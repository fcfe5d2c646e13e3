# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# scan_en is left free, so that shift paths and the functional paths of the
# first capture cycle are both timed.
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT AND EXCEPTIONS
source [file join [file dirname [info script]] gcr_common.sdc]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# CORE PORTS
# Every port takes 10 ns of the 40 ns period.
set core_inputs [get_ports {ingress_valid ingress_last ingress_data[*] slot_gnt_valid slot_gnt_die[*] die_busy[*] die_done_valid die_done_id[*] die_done_fail rec_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {ingress_ready prog_valid prog_last prog_data[*] prog_footer[*] slot_req_valid slot_req_addr[*] rec_valid rec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 10.0 $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs
set_output_delay {*}$clk_outside -max 10.0 $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# FABRIC PORTS
# scan_en already has its delay on clk.
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_en scan_in[8]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[8]}]
set_input_delay {*}$hclk_outside -max 10.0 -add_delay $fabric_inputs
set_input_delay {*}$hclk_outside -min 0.0 -add_delay $fabric_inputs
set_output_delay {*}$hclk_outside -max 10.0 $fabric_outputs
set_output_delay {*}$hclk_outside -min 0.0 $fabric_outputs
