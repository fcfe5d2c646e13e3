source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repair.odb 5_1_grt.sdc
source [file join [file dirname [info script]] grt_clock_first.tcl]

# ROUTING RESOURCES
# The same layers and adjustments as the global-route stage
# (global_route_pre.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# CLOCK NETS DETOURED BY THE REPAIRS
# The repairs' incremental routes reroute every net whose cells they move, and
# in run 47 one of them took delaynet_85_clk, a two-pin net between tree
# buffers 467 um apart, over 5 mm round the SRAM columns, with 3.77 ns of slew
# at its load. Its branch then arrived some 2 ns late, and the stage ended at
# -3.38 ns of setup and -2.21 ns of hold. No tree net is built for a slew near
# the data limit, so a clock net with a load over the slew limit is routed
# again by the clock-first step. Nets driven by a port are left to the ECO's
# clock repeaters, because their pin sits on the die edge.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]
set slew_limit 0.85
set slow {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      error "GRT CLOCK LAST: no timing pin for [$iterm getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      lappend slow $net
      puts [format "GRT CLOCK LAST: %s at %s, slew %.2f ns" [$net getName] [$iterm getName] $slew]
      break
    }
  }
}
puts "GRT CLOCK LAST: [llength $slow] clock nets with a load over $slew_limit ns"

# The clock-first step of the stage, with its nets limited to the slow ones.
set ::gcr_slow_clock_nets $slow
rename gcr_detoured_clock_nets gcr_detoured_clock_nets_all
proc gcr_detoured_clock_nets {block min_detour ratio} {
  set chosen {}
  foreach entry [gcr_detoured_clock_nets_all $block $min_detour $ratio] {
    if {[lindex $entry 0] in $::gcr_slow_clock_nets} {
      lappend chosen $entry
    }
  }
  return $chosen
}
if {[llength $slow]} {
  gcr_grt_clock_first
}

# RESULT
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
