source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_reduced_legalize.odb 2_floorplan.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEGALITY
# The Python pass leaves every cell on a free site, so the detailed placer
# should move nothing here. It runs to the flow's own rules as a check and is
# held to 20 um, so that a fault shows up as an error and not as a spread.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement -max_displacement 20
set shifted 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
    incr shifted
  }
}
puts "REDUCED: detailed placement moved $shifted cells after the legalizer"
check_placement -verbose

# DISPLACEMENT FROM THE BASE
set channel [open $::env(OBJECTS_DIR)/reduced_base_positions.txt]
set count 0
set moved 0
set total 0.0
set largest 0.0
set report [open $::env(REPORTS_DIR)/3_reduced_displacement.rpt w]
puts $report "# cell base_x base_y x y displacement (um)"
while {[gets $channel line] >= 0} {
  lassign $line name base_x base_y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  incr count
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $base_x) + abs($y - $base_y)) / double($dbu)}]
  if {$distance > 0} {
    incr moved
    set total [expr {$total + $distance}]
    set largest [expr {max($largest, $distance)}]
    puts $report [format "%s %.2f %.2f %.2f %.2f %.2f" $name [expr {$base_x / double($dbu)}] \
      [expr {$base_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
  }
}
close $channel
close $report
puts [format "REDUCED: displacement over %d cells: %d moved, mean %.2f um over the moved cells\
  (%.4f um over all), largest %.2f um" $count $moved [expr {$moved ? $total / $moved : 0.0}] \
  [expr {$total / $count}] $largest]

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
