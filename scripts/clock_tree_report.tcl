# CLK TREE FIGURES
# openroad -exit -threads 4 scripts/clock_tree_report.tcl, with TREE_ODB, and
# optionally TREE_SPEF (the slow corner's extraction), TREE_POWER (sign-off's
# power/instances.tsv of the same database) and TREE_REPORT (output file).
proc fail {message} {
  puts stderr "clock_tree_report: $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {TREE_ODB FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(TREE_ODB)
set spef_file [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set power_file [expr {[info exists ::env(TREE_POWER)] ? $::env(TREE_POWER) : ""}]
foreach file [list $odb_file $spef_file $power_file] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}

# SLOW CORNER
define_corners slow
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $root/flow/constraints/gcr_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# flow/layer_rc.tcl sets every corner of the flow. It is read in a separate
# interpreter that only records its calls, and the slow corner's are replayed
# here, so that the report and the flow share one set of values.
if {$spef_file ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
  set parasitics "extracted ([file tail $spef_file])"
} else {
  set reader [interp create]
  $reader eval {
    set calls {}
    proc set_layer_rc {args} { lappend ::calls [linsert $args 0 set_layer_rc] }
    proc set_wire_rc {args} { lappend ::calls [linsert $args 0 set_wire_rc] }
  }
  $reader eval [list source $root/flow/layer_rc.tcl]
  set replayed 0
  foreach call [$reader eval {set calls}] {
    set index [lsearch -exact $call -corner]
    if {$index >= 0 && [lindex $call [expr {$index + 1}]] eq "slow"} {
      {*}[lreplace $call $index [expr {$index + 1}]]
      incr replayed
    }
  }
  interp delete $reader
  if {!$replayed} {
    fail "flow/layer_rc.tcl sets nothing for the slow corner"
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement (flow/layer_rc.tcl, slow corner)"
}

# CLOCK TREE WALK
# Every cell between the clk port and a register or SRAM is a tree cell. A
# register is gated when a clock gate lies on its path from the port.
proc cell_kind {master_name} {
  if {[string match sg13g2_*lgcp* $master_name]} {
    return gate
  }
  if {[string match sg13g2_buf_* $master_name]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $master_name]} {
    return inverter
  }
  return ""
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "no clk port in $odb_file"
}
set tree_cells [dict create]
set register_gate [dict create]
set gate_sinks [dict create]
set pending [list [list [$clock_port getNet] ""]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind [[$inst getMaster] getName]]
    if {$kind eq ""} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict set register_gate [$inst getName]/[[$iterm getMTerm] getName] $gate
        if {$gate ne ""} {
          dict lappend gate_sinks $gate [$inst getName]
        }
      }
      continue
    }
    if {[dict exists $tree_cells [$inst getName]]} {
      continue
    }
    dict set tree_cells [$inst getName] $kind
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend pending [list [$output getNet] [expr {$kind eq "gate" ? [$inst getName] : $gate}]]
  }
}
if {![dict size $register_gate]} {
  fail "no register found below the clk port"
}

# INSERTION DELAY
proc summary {values} {
  if {![llength $values]} {
    return [list 0 NA NA NA]
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
set gated {}
set ungated {}
set gate_arrivals [dict create]
dict for {name gate} $register_gate {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "STA has no pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    fail "no clk arrival at $name"
  }
  if {$gate eq ""} {
    lappend ungated $arrival
  } else {
    lappend gated $arrival
    dict lappend gate_arrivals $gate $arrival
  }
}
lassign [summary $ungated] ungated_count ungated_min ungated_mean ungated_max
lassign [summary $gated] gated_count gated_min gated_mean gated_max

# TREE CELLS AND POWER
set counts [dict create buffer 0 inverter 0 gate 0]
set groups [dict create]
dict for {name kind} $tree_cells {
  dict incr counts $kind
  if {$kind eq "gate"} {
    continue
  }
  set prefix [string trimright [regsub {[0-9].*$} $name ""] _]
  dict incr groups [list $kind [expr {$prefix eq "" ? "(numbered)" : $prefix}]]
}

set tree_power ""
if {$power_file ne ""} {
  set channel [open $power_file]
  set header [split [gets $channel] \t]
  set total_column [lsearch -exact $header total_w]
  if {[lindex $header 0] ne "instance" || $total_column < 0} {
    fail "$power_file has no instance and total_w columns"
  }
  set instance_power [dict create]
  set design_power 0.0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields $total_column]
    dict set instance_power [lindex $fields 0] $watts
    set design_power [expr {$design_power + $watts}]
  }
  close $channel
  set tree_power 0.0
  set missing 0
  dict for {name kind} $tree_cells {
    # The table names instances without the escapes of the database.
    set plain [string map {\\ {}} $name]
    if {[dict exists $instance_power $plain]} {
      set tree_power [expr {$tree_power + [dict get $instance_power $plain]}]
    } else {
      incr missing
    }
  }
  if {$missing} {
    fail "$missing of [dict size $tree_cells] tree cells are missing from $power_file, which belongs to another database"
  }
}

# GATING SETUP PATHS
proc pin_place {pin block dbu} {
  if {[$pin is_top_level_port]} {
    lassign [[$block findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set enable_pins {}
dict for {name kind} $tree_cells {
  if {$kind eq "gate"} {
    lappend enable_pins [get_pins $name/GATE]
  }
}
set gating_paths {}
if {[llength $enable_pins]} {
  set gating_paths [find_timing_paths -path_delay max -to $enable_pins -group_path_count 5 \
                      -endpoint_path_count 1 -sort_by_slack]
  set gating_paths [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $gating_paths] 0 4]
}

# REPORT
set lines {}
lappend lines "Database: $odb_file"
lappend lines "Corner: slow_1p08V_125C, parasitics $parasitics"
lappend lines ""
lappend lines "CLK INSERTION DELAY (ns, port to register clock pin)"
lappend lines [format "%-10s %7s %8s %8s %8s" group sinks min mean max]
foreach {label values} [list ungated [list $ungated_count $ungated_min $ungated_mean $ungated_max] \
                          gated [list $gated_count $gated_min $gated_mean $gated_max]] {
  lassign $values count minimum mean maximum
  if {$count} {
    lappend lines [format "%-10s %7d %8.3f %8.3f %8.3f" $label $count $minimum $mean $maximum]
  } else {
    lappend lines [format "%-10s %7d %8s %8s %8s" $label 0 - - -]
  }
}
if {$gated_count && $ungated_count} {
  lassign [summary [concat $gated $ungated]] all_count all_min all_mean all_max
  lappend lines [format "Gated mean minus ungated mean: %+.3f ns" [expr {$gated_mean - $ungated_mean}]]
  lappend lines [format "Spread over all %d sinks: %.3f ns" $all_count [expr {$all_max - $all_min}]]
}
lappend lines ""
lappend lines "CLK TREE CELLS"
lappend lines [format "Buffers %d, inverters %d, clock gates %d" \
                 [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate]]
foreach key [lsort [dict keys $groups]] {
  lappend lines [format "  %-9s %-28s %6d" {*}$key [dict get $groups $key]]
}
if {$tree_power eq ""} {
  lappend lines "Tree power: not computed, no power table given"
} else {
  lappend lines [format "Tree power: %.3f mW of %.3f mW (%.1f%%), from %s" [expr {$tree_power * 1e3}] \
                   [expr {$design_power * 1e3}] [expr {100.0 * $tree_power / $design_power}] $power_file]
}
lappend lines ""
lappend lines "WORST GATING SETUP PATHS (enable into GATE, slow corner)"
if {![llength $gating_paths]} {
  lappend lines "No clock gate on clk"
}
foreach path $gating_paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_place $start $block $dbu] start_x start_y
  lassign [pin_place $end $block $dbu] end_x end_y
  lappend lines [format "%+.3f ns  %s (%.1f, %.1f) -> %s (%.1f, %.1f), %.0f um apart" \
                   [get_property $path slack] [get_full_name $start] $start_x $start_y \
                   [get_full_name $end] $end_x $end_y [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]
}
lappend lines ""
lappend lines "CLOCK GATES (arrival in ns)"
lappend lines [format "%-56s %6s %8s %8s %8s %10s" gate sinks x_um y_um clock sinks_mean]
dict for {name kind} $tree_cells {
  if {$kind ne "gate"} {
    continue
  }
  lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
  set clock_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set arrivals [expr {[dict exists $gate_arrivals $name] ? [dict get $gate_arrivals $name] : {}}]
  lassign [summary $arrivals] count minimum mean
  if {$count} {
    set mean [format %.3f $mean]
  }
  lappend lines [format "%-56s %6d %8.1f %8.1f %8.3f %10s" [string map {\\ {}} $name] $count \
                   [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock_arrival $mean]
}

set text [join $lines \n]
puts $text
if {[info exists ::env(TREE_REPORT)] && $::env(TREE_REPORT) ne ""} {
  file mkdir [file dirname $::env(TREE_REPORT)]
  set channel [open $::env(TREE_REPORT) w]
  puts $channel $text
  close $channel
}
