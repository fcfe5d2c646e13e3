# GATED SUBTREES
# The builder balances the gates' own tree against the register tree only on
# average, with delay buffers at its root, and builds each gated subtree
# without regard to the others. Each gate's registers are brought here to the
# mean arrival of the ungated registers at the slow corner. An early gate gets
# sg13g2_buf_8 delay buffers ahead of its clock pin, one first to measure a
# stage, then as many as the remaining error takes, and a buffer that leaves
# the gate further off is taken out again. A gate later than half a tree
# buffer stage (0.06 ns) moves to an earlier net of the ungated tree, picked as
# the SRAM taps are, and goes back if that does not help.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set late_limit 0.06
set delay_master sg13g2_buf_8

proc gcr_clk_groups {block} {
  set groups [dict create "" {}]
  set pending [list [list [[$block findBTerm clk] getNet] ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        set next $gate
      } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
        set next $inst
        dict set groups $inst {}
      } else {
        if {[$master isSequential] && ![$master isBlock]} {
          dict lappend groups $gate [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $next]
      }
    }
  }
  return $groups
}

proc gcr_mean_arrival {pins} {
  if {![llength $pins]} {
    return ""
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A gate's error is the ungated mean less its own registers' mean.
proc gcr_gate_errors {block} {
  set groups [gcr_clk_groups $block]
  set target [gcr_mean_arrival [dict get $groups ""]]
  set errors [dict create]
  dict for {gate pins} $groups {
    if {$gate ne "" && [llength $pins]} {
      dict set errors $gate [expr {$target - [gcr_mean_arrival $pins]}]
    }
  }
  return $errors
}

proc gcr_delay_buffer {gate master} {
  set clock_pin [$gate findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name gate_delay_$::gcr_delay_index
  insert_buffer -buffer_cell $master -net [get_nets [[$clock_pin getNet] getName]] \
    -load_pins [get_pins [$gate getName]/CLK] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name gate_delay_net_$::gcr_delay_index
  incr ::gcr_delay_index
  return [[[$clock_pin getNet] getFirstOutput] getInst]
}

# A gate's clock pin is moved through the timer, since a connection that odb
# changes behind its back can leave the parasitics state inconsistent.
proc gcr_move_clock_pin {gate net} {
  set pin [get_pins [$gate getName]/CLK]
  disconnect_pin [get_nets [[[$gate findITerm CLK] getNet] getName]] $pin
  connect_pin [get_nets [$net getName]] $pin
}

set ::gcr_delay_index 0
set errors [gcr_gate_errors $block]
dict for {gate error} $errors {
  puts [format "GATED SUBTREES: %s starts %+.3f ns from the ungated mean" [$gate getName] [expr {-$error}]]
}

# EARLY GATES
# One buffer ahead of the earliest gate measures a stage. Each early gate then
# gets as many buffers as its error holds stages, the measuring one included.
# Gates less than half a stage early keep none, and no buffer is taken out,
# because removing one inside this session gave EST-0104 in run 34.
set early [dict filter $errors script {gate error} {expr {$error > 0}}]
set chained {}
if {[dict size $early]} {
  set probe [lindex [lsort -real -decreasing -stride 2 -index 1 $early] 0]
  if {[dict get $early $probe] >= 0.05} {
    gcr_delay_buffer $probe $delay_master
    estimate_parasitics -placement
    set stage [expr {[dict get $errors $probe] - [dict get [gcr_gate_errors $block] $probe]}]
    puts [format "GATED SUBTREES: one %s stage delays a gate by %.3f ns" $delay_master $stage]
    lappend chained $probe
    if {$stage > 0.01} {
      dict for {gate error} $early {
        set count [expr {round($error / $stage) - ($gate eq $probe)}]
        for {set index 0} {$index < $count} {incr index} {
          gcr_delay_buffer $gate $delay_master
        }
        if {$count > 0 && $gate ne $probe} {
          lappend chained $gate
        }
      }
    }
    estimate_parasitics -placement
  }
}

# LATE GATES
proc gcr_buffer_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set errors [gcr_gate_errors $block]
set late [dict filter $errors script {gate error} {expr {$error < -$late_limit}}]
set moved [dict create]
if {[dict size $late]} {
  set candidates {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [$net getITerms]] > 8
        || [gcr_buffer_root $net] ne "clk"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend candidates [list $net $x $y [get_property $pin arrival_max_rise]]
  }
  dict for {gate error} $late {
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set wanted [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] + $error}]
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      set cost [expr {abs($arrival - $wanted) + 0.0005 * (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$cost < $best_cost && [llength [$net getITerms]] <= 8} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne "" && $best ne [$clock_pin getNet]} {
      dict set moved $gate [$clock_pin getNet]
      gcr_move_clock_pin $gate $best
    }
  }
  estimate_parasitics -placement
  set errors_after [gcr_gate_errors $block]
  dict for {gate source} $moved {
    if {abs([dict get $errors_after $gate]) >= abs([dict get $errors $gate])} {
      gcr_move_clock_pin $gate $source
      dict unset moved $gate
    }
  }
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
set errors [gcr_gate_errors $block]
dict for {gate error} $errors {
  puts [format "GATED SUBTREES: %s ends %+.3f ns from the ungated mean" [$gate getName] [expr {-$error}]]
}
puts "GATED SUBTREES: $::gcr_delay_index delay buffers kept for\
  [llength $chained] early gates, [dict size $moved] late gates moved to an earlier net"
