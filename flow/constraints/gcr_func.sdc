# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# The layout flow reads this file without SIGNOFF_MODE and leaves test_mode and
# scan_en free, so that the scan paths get hold repair too. Sign-off holds them
# here in its func mode, and gcr_capture.sdc sets its own values before sourcing
# this file.
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ENVIRONMENT AND EXCEPTIONS
# ORFS reads a copy of this file in its results folder, where SDC_FILE still
# names the original, so the common file is looked for there as well.
set common_sdc [file join [file dirname [info script]] gcr_common.sdc]
if {![file exists $common_sdc] && [info exists ::env(SDC_FILE)]} {
    set common_sdc [file join [file dirname $::env(SDC_FILE)] gcr_common.sdc]
}
source $common_sdc

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# INGRESS
set ingress_inputs [get_ports {ingress_valid ingress_last ingress_data[*]}]
set_input_delay {*}$clk_outside -max 3.4 $ingress_inputs
set_input_delay {*}$clk_outside -min 0.0 $ingress_inputs
set_output_delay {*}$clk_outside -max 3.4 [get_ports ingress_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports ingress_ready]

# PROGRAM DATA
set program_outputs [get_ports {prog_valid prog_last prog_data[*] prog_footer[*]}]
set_output_delay {*}$clk_outside -max 3.4 $program_outputs
set_output_delay {*}$clk_outside -min 0.0 $program_outputs

# PROGRAM SLOTS AND DIE STATUS
set east_inputs [get_ports {slot_gnt_valid slot_gnt_die[*] die_busy[*] die_done_valid die_done_id[*] die_done_fail}]
set east_outputs [get_ports {slot_req_valid slot_req_addr[*]}]
set_input_delay {*}$clk_outside -max 4.6 $east_inputs
set_input_delay {*}$clk_outside -min 0.0 $east_inputs
set_output_delay {*}$clk_outside -max 4.6 $east_outputs
set_output_delay {*}$clk_outside -min 0.0 $east_outputs

# RECORDS
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$clk_outside -max 4.3 [get_ports rec_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$clk_outside -max 4.3 $record_outputs
set_output_delay {*}$clk_outside -min 0.0 $record_outputs

# AHB-LITE, FABRIC RESET AND INTERRUPT
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$hclk_outside -max 4.5 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 4.5 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# SCAN
# Scan ports take a quarter of their clock's period in every mode, as in shift.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 2.13 $core_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$clk_outside -max 2.13 $core_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$hclk_outside -max 2.5 [get_ports {scan_in[8]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$hclk_outside -max 2.5 [get_ports {scan_out[8]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[8]}]

# scan_en reaches both domains and needs its setup check only in shift. Here it
# takes a minimum delay alone on each clock, so that the layout flow repairs its
# hold without timing it from one clock to the other at the functional periods.
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0.0 -add_delay [get_ports scan_en]

# test_mode is static in every mode and sign-off holds it by case analysis. The
# flow leaves it free, so it gets the same minimum delays as scan_en, which
# keeps check_setup from listing it as an input without a delay.
set_input_delay {*}$clk_outside -min 0.0 [get_ports test_mode]
set_input_delay {*}$hclk_outside -min 0.0 -add_delay [get_ports test_mode]
