source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(GCR_SDC)
set_propagated_clock [all_clocks]
# The extracted parasitics go through a SPEF file, as in the flow's final
# report, because timing straight from the extractor crashed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
# Unchanged cells are locked, so that legalization moves only new and resized
# ones. Every net on a cell that is new, moved or resized loses its wires and
# is routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin 0.02 -max_passes 200
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus PLACED
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ROUTING
global_connect
# The overflow over the descriptor table stays, so the reroute passes it on as
# the first global route did, after a few iterations.
global_route -end_incremental -allow_congestion -congestion_iterations 5
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 10 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
