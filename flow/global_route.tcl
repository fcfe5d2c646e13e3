source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] antenna_margin.tcl]

# ANTENNA REPAIR AFTER A CONGESTED REROUTE
# When the incremental route after timing repair ends with overflow (GRT-0115),
# the next global_route -start_incremental leaves the router with no routes,
# and repair_antennas refuses to run inside that session (GRT-0045), as in
# release 1.2's reduced ECO revision (run 30) and release 1.3's base (runs 36
# and 37). On the flow's gcd example with the layers derated to congestion,
# have_routes read 1 after the route, 0 once an incremental session was open
# and 1 again after it closed, and the repair then ran. The open session is
# therefore closed, the repair is made outside it, and a session is opened
# again for the caller's legalization and reroute. Outside a session the
# repair legalizes its diodes and reroutes their nets itself, and it needs
# -allow_congestion for that reroute: without it the gcd test stopped on
# GRT-0232 after 579 diodes. Only if the router has no routes even then is the
# block routed again in full, under a report name of its own. Run 37 showed
# that a full route which ends with overflow does not help inside a session.
rename repair_antennas gcr_repair_antennas_once
proc repair_antennas {args} {
  if {![catch {gcr_repair_antennas_once {*}$args} message]} {
    return $message
  }
  if {![string match "*GRT-0045*" $message]} {
    error $message
  }
  puts "ANTENNA: repair outside the incremental session after: $message"
  global_route -end_incremental -allow_congestion
  if {![grt::have_routes]} {
    puts "ANTENNA: no routes after the session closed, global route again in full"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna.rpt
  }
  set result [gcr_repair_antennas_once {*}$args -allow_congestion]
  global_route -start_incremental
  return $result
}
load_design 4_cts.odb 4_cts.sdc

# GLOBAL ROUTE
# The flow's own step reroutes incrementally after its power recovery without
# -allow_congestion, and stops on any overflow that the first route passes on
# (GRT-0116). This stage routes, repairs against global-route parasitics and
# writes what detailed routing reads.
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# CLOCK NETS AHEAD OF THE SIGNALS
# The first route takes tree nets round the SRAM columns where corridor A is
# full, and in run 40 that put the clk registers between 3.96 and 6.40 ns at
# the slow corner against 2.92 to 3.46 ns on the tree's own estimate. Hold
# repair then ran 9,689 s against the detours, and sign-off failed port skew
# at the core reset synchronizer. The detoured clock nets are routed again
# ahead of the signal nets in their way (run 42). The signal nets that give
# way can take detours of their own, which the electrical repair below
# buffers.
source [file join [file dirname [info script]] grt_clock_first.tcl]
gcr_grt_clock_first
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
set_dont_use $::env(DONT_USE_CELLS)

# ELECTRICAL REPAIR
# Routed wires are longer than the placement estimate, and in run 16 fanout
# buffers of the smallest size drove 300 fF with 1.9 ns slew.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# TIMING REPAIR
# In run 39 the reduced revision's setup repair stopped on RSZ-0074: it had
# rebuffered a net that the incremental router then left without global
# routes. A repair that stops so is made again on placement parasitics, and
# the global-route estimate is taken again for the next repair. The ECO stage
# repairs the routed block on its extraction in any case.
proc gcr_repair_timing {kind} {
  if {![catch {repair_timing_helper $kind} message]} {
    return
  }
  if {![string match "*RSZ-0074*" $message]} {
    error $message
  }
  puts "TIMING REPAIR: $kind repair stopped on global-route parasitics ($message), made again on placement parasitics"
  estimate_parasitics -placement
  repair_timing_helper $kind
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
gcr_repair_timing -setup

# The reduced revision of run 41 stopped in hold repair on DRT-0073, with no
# access point for a rebuffer cell that setup repair had left unlegalized.
# The setup repair's cells are legalized and routed first.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
gcr_repair_timing -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ANTENNAS
# The 10% margin covers the Metal1 of each input pin, which the kit's deck
# counts and check_antennas does not. It lowers the cumulative limits too
# (antenna_margin.tcl).
global_route -start_incremental
gcr_repair_antennas 10 -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
detailed_placement
global_route -end_incremental -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# RESULT
# The estimate is written for each corner (5_1_grt_slow.spef, 5_1_grt_fast.spef)
# to be held against the extraction of the routed block.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
