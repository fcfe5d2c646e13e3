source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The extra rip-up iterations are capped at 10, because only the congestion
# map is judged here. Uncapped, the router spent 50 minutes in three rounds of
# 50 on an overflowing floorplan.
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -verbose -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/5_0_route_check_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_0_route_check.odb
