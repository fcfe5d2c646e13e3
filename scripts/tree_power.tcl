# TREE-STAGE POWER AND CLOCK-PIN SLEW (make tree-power)
# Judges a tree before routing: TREE_ODB (a 4_cts.odb) at the typical corner
# with placement parasitics, and the activity of a sign-off run (SIGNOFF_DIR:
# its activity/activity.tcl, power/ports.sdc and the macros' typical views in
# power/) annotated on every pin whose name it knows. New tree buffers get the
# activity that the timer propagates. It gives the power of all cells, that of
# the tree's cells (buffers and inverters named by the tree stage, and the
# clock gates), the worst register clock pin's slew and the tree buffers'
# sizes. On run 38's tree-stage database it read 65.3 mW and 25.6 mW, against
# sign-off's 63.6 mW and 26.8 mW on the routed block.
set signoff $::env(SIGNOFF_DIR)
foreach required [list $::env(TREE_ODB) $signoff/activity/activity.tcl $signoff/power/ports.sdc] {
  if {![file readable $required]} {
    error "tree-power: $required is missing"
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macros [glob -nocomplain $signoff/power/macro*.lib]
if {![llength $macros]} {
  error "tree-power: no macro views in $signoff/power"
}
foreach library $macros {
  read_liberty $library
}
read_db $::env(TREE_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/gcr_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

set total 0.0
set tree 0.0
set tree_cells 0
set sizes [dict create]
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^(clkbuf|clkload|delaybuf|far_clock|sram_clock|gate_delay|fanout_clock)} $name]
      || [string match sg13g2_slgcp* $cell]} {
    set tree [expr {$tree + $power}]
    incr tree_cells
  }
  if {[string match clkbuf* $name]} {
    dict incr sizes $cell
  }
}
set worst 0.0
set pins 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr pins
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
}
if {!$pins || $tree_cells == 0} {
  error "tree-power: no register clock pins or no tree cells in $::env(TREE_ODB)"
}
puts [format "tree-power: %s" $::env(TREE_ODB)]
puts [format "tree-power: all cells %.3f mW, tree cells %d at %.3f mW" [expr {$total * 1e3}] $tree_cells [expr {$tree * 1e3}]]
puts [format "tree-power: %d register clock pins, worst slew %.1f ps at the typical corner" $pins [expr {$worst * 1e3}]]
puts "tree-power: tree buffer sizes $sizes"
