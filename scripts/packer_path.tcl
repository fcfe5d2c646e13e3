# PACKER PATH AT PLACEMENT, CTS OR GLOBAL ROUTE
# Run inside the flow (make ... run RUN_SCRIPT=...) with PACKER_ODB and
# PACKER_SDC, and PACKER_SPEF for the slow corner's global-route estimate.
# Without a SPEF the placement estimate is used, with ideal clocks unless
# PACKER_PROPAGATED is 1. PACKER_STREAM picks the stream (3 by default).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PACKER_ODB)
read_sdc $::env(PACKER_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(PACKER_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(PACKER_SPEF)
} else {
  if {[info exists ::env(PACKER_PROPAGATED)] && $::env(PACKER_PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [expr {[info exists ::env(PACKER_STREAM)] ? $::env(PACKER_STREAM) : 3}]

proc pin_place {block pin} {
  set name [get_full_name $pin]
  set inst [$block findInst [regsub {/[^/]+$} $name ""]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [regsub {^.*/} $name ""]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y [[$inst getMaster] getName]]
}

# WORST SLACK OF THE DESIGN
report_worst_slack -max -digits 3
report_tns -digits 3

# PAD_ACTIVE TO CRC[7]
# The cells are found through the database by their names without escapes,
# since a pattern would read the brackets as a set.
proc packer_cell {block prefix} {
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      return [sta::find_instance [$inst getName]]
    }
  }
  error "no cell named $prefix"
}
set from [packer_cell $block "gen_stream\[$stream\].u_packer.pad_active\$"]
set to [packer_cell $block "gen_stream\[$stream\].u_packer.crc\[7\]\$"]
set path [lindex [find_timing_paths -from $from -to $to -path_delay max -corner slow] 0]
set length 0
set previous ""
set first ""
set stages 0
puts [format "%-64s %-16s %9s %9s" pin cell x_um y_um]
foreach point [get_property $path points] {
  set place [pin_place $block [get_property $point pin]]
  if {$place eq ""} {
    continue
  }
  lassign $place x y master
  puts [format "%-64s %-16s %9.2f %9.2f" [get_full_name [get_property $point pin]] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$previous ne ""} {
    lassign $previous previous_x previous_y
    set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
  } else {
    set first [list $x $y]
  }
  set previous [list $x $y]
  incr stages
}
lassign $first first_x first_y
lassign $previous last_x last_y
puts [format "PACKER PATH stream %s: slack %.3f ns, %d pins, length %.0f um, ends %.0f um apart" \
  $stream [get_property $path slack] $stages [expr {$length / double($dbu)}] \
  [expr {(abs($last_x - $first_x) + abs($last_y - $first_y)) / double($dbu)}]]

# WORST PATH OF THE DESIGN
set worst [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
puts [format "WORST PATH: slack %.3f ns, %s -> %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

# REGISTER SPREAD BY PACKER
foreach inst [$block getInsts] {
  if {[regexp {^gen_stream\\\[(\d+)\\\]\.u_packer\.} [$inst getName] -> index]
      && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    lappend xs($index) [expr {$x / double($dbu)}]
    lappend ys($index) [expr {$y / double($dbu)}]
  }
}
foreach index [lsort [array names xs]] {
  set count [llength $xs($index)]
  set mean_x [expr {[tcl::mathop::+ {*}$xs($index)] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys($index)] / $count}]
  set deviation_x [expr {sqrt([tcl::mathop::+ {*}[lmap x $xs($index) {expr {($x - $mean_x) ** 2}}]] / $count)}]
  set deviation_y [expr {sqrt([tcl::mathop::+ {*}[lmap y $ys($index) {expr {($y - $mean_y) ** 2}}]] / $count)}]
  puts [format "PACKER SPREAD stream %s: %d registers, x %.0f..%.0f, y %.0f..%.0f, deviation %.0f x %.0f um" \
    $index $count [tcl::mathfunc::min {*}$xs($index)] [tcl::mathfunc::max {*}$xs($index)] \
    [tcl::mathfunc::min {*}$ys($index)] [tcl::mathfunc::max {*}$ys($index)] $deviation_x $deviation_y]
}
