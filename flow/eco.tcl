source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(GCR_SDC)
set_propagated_clock [all_clocks]
# The extractor runs on the input in an openroad process of its own, because
# it rewrites every wire in place without its patch shapes, and detailed_route
# then reads some of the rewritten ends as diagonal segments (DRT-1010). Timing
# straight from the extractor crashed too, so the parasitics go through SPEF.
set extract_script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
set channel [open $extract_script w]
puts $channel "read_db $::env(RESULTS_DIR)/5_3_fillcell.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef"
close $channel
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash $extract_script >@ stdout 2>@ stderr

read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# ELECTRICAL REPAIR
# Unchanged cells are locked, so that legalization moves only new and resized
# ones. Every net on a cell that is new, moved or resized loses its wires and
# is routed again.
set block [ord::get_db_block]
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# repair_design and setup repair run on the extracted values alone, because
# a placement estimate misses the detours round the SRAM columns. In run 17
# the write path's registers across PB1 and PB2 read 156 fF estimated and 400
# fF extracted, and stayed unrepaired, and with the placement estimate the ECO
# closed setup at +0.5 ns by its own count and at -0.30 ns once routed; on the
# extracted values it closed at -0.13 ns. Sign-off reads the slow corner with
# maximum RC and the kit's via resistances, so setup is repaired to 0.5 ns of
# margin.
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 0.5 -max_passes 200

# HOLD REPAIR
# Nets made above have no wires, and with no estimate the resizer takes them
# as bare pins: in run 18 one of its buffers drove 700 fF once routed, and
# hold closed at +0.05 ns by its count and at -0.70 ns routed. From here every
# net takes the placement estimate, which over a sample of 1,170 nets of run
# 17 gave 5% less wire capacitance than extraction. Long clock wires are
# left to the tree stage, because buffers added on them here moved the SRAM
# clocks after hold repair.
estimate_parasitics -placement
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [dict get $status $name]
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
# From iteration 46 on the router works only on stubborn tiles, at two to four
# minutes an iteration on this block, and in run 17 those iterations left the
# same two violations that iteration 45 had.
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 5
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 45 -verbose 1

# ANTENNAS
# repair_antennas after this reroute stopped on GRT-0232 in run 17, so the
# rerouted nets are only checked here.
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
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
