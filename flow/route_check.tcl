source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# CLOCK TREE
# The tree is built with the CTS stage's settings but without timing repair,
# so that routing can be judged while RTL paths still miss the clock. It gets
# no wide-spacing rule, because under this much overflow the router drops the
# rule a few nets at a time and reruns its iterations after each drop.
set_dont_use $::env(DONT_USE_CELLS)
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)
set_propagated_clock [all_clocks]
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# GLOBAL ROUTE
# The extra rip-up iterations are capped at 10. On Run 11 the router spent 50
# minutes in three rounds of 50 without clearing the overflow, and only the
# congestion map is judged here.
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -verbose -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/5_0_route_check_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_0_route_check.odb
