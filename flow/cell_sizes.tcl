# CELL SIZES OFF THE CRITICAL PATHS
# Sourced by round 1 of the ECO stage (flow/eco.tcl) on the extraction of the
# routed block, inside its incremental global route, after its setup repair
# and before its cells are legalized and their nets routed again. Repairs
# size cells up for the worst path through them and never size them down,
# and in run 48's base the ECO stage ended with 1.003 mm2 of cells, 52.3% of
# the L core with the macros, against the floorplan check's 48 to 52%. Each cell that is not on a clock
# net, a port's net or an SRAM's net, and is no delay cell of hold repair,
# steps down to the next smaller size of its function, one step at a time,
# from the cell with the most setup slack at its output on. A step stands only
# where, at the slow corner on the extraction, the cell's output keeps at
# least the setup floor and every pin of its output net keeps its slew within
# the slew limit (the SDC's 0.85 ns less the flow's 30% margin), and where
# hold at the cell's pins keeps the margin at the fast corner, or what it had
# if that was less. SRAM nets are left out because the SRAM inputs' own limit
# is 0.595 ns: on run 47's trim input one A_DIN pin reached it. A smaller
# cell keeps the larger one's origin, so it stays on its sites. The counts of
# slew and capacitance violations must not rise, or the stage stops.
set gcr_size_setup_floor 0.5
set gcr_size_slew_limit 0.6
set gcr_size_hold_margin 0.05
set gcr_size_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

proc gcr_size_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next smaller size of the cell's function that the flow may use, or "".
proc gcr_size_down {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master all function size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet ${function}_*] {
    set name [get_name $cell]
    if {![regexp "^${function}_(\[0-9\]+)\$" $name all other]} {
      continue
    }
    if {$other < $size && $other > $best_size && ![gcr_size_dont_use $name]} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

proc gcr_size_candidate {inst} {
  if {[$inst isFixed] || [$inst isDoNotTouch] || ![[$inst getMaster] isCore]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 0
      }
    }
  }
  return 1
}

proc gcr_size_output {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}

proc gcr_size_worst_slew {pin} {
  set worst [get_property $pin slew_max]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

proc gcr_size_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e29} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set gcr_size_slew_before [sta::max_slew_violation_count]
set gcr_size_cap_before [sta::max_capacitance_violation_count]
set gcr_size_candidates {}
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $gcr_size_ladder || [gcr_size_down $master] eq "" || ![gcr_size_candidate $inst]} {
    continue
  }
  set output [gcr_size_output $inst]
  if {[llength $output] != 1} {
    continue
  }
  set slack [get_property $output slack_max]
  if {$slack ne "" && $slack >= $gcr_size_setup_floor} {
    lappend gcr_size_candidates [list $slack [$inst getName]]
  }
}
set gcr_size_candidates [lsort -real -decreasing -index 0 $gcr_size_candidates]
puts "SIZES: [llength $gcr_size_candidates] cells with $gcr_size_setup_floor ns of setup slack or more can step down"

set gcr_size_saved 0.0
set gcr_size_steps [dict create]
foreach entry $gcr_size_candidates {
  set inst [$::block findInst [lindex $entry 1]]
  set cell [get_cells [$inst getName]]
  set hold_before [gcr_size_hold $inst]
  while {1} {
    set master [[$inst getMaster] getName]
    set smaller [gcr_size_down $master]
    if {$smaller eq ""} {
      break
    }
    set area [[$inst getMaster] getArea]
    replace_cell $cell $smaller
    set output [gcr_size_output $inst]
    set slack [get_property $output slack_max]
    if {$slack < $gcr_size_setup_floor || [gcr_size_worst_slew $output] > $gcr_size_slew_limit
        || [gcr_size_hold $inst] < min($hold_before, $gcr_size_hold_margin)} {
      replace_cell $cell $master
      break
    }
    set gcr_size_saved [expr {$gcr_size_saved + $area - [[$inst getMaster] getArea]}]
    dict incr gcr_size_steps "$master to $smaller"
  }
}
# After some thousand replace_cell calls the timer's running worst slack read
# -8.03 ns on run 47's trim input, where no path was worse than -0.41 ns, as a
# new session on the written database confirmed. The arrivals are therefore
# found again from scratch before anything reads them.
sta::arrivals_invalid
set gcr_size_slew_after [sta::max_slew_violation_count]
set gcr_size_cap_after [sta::max_capacitance_violation_count]
puts [format "SIZES: %.0f um2 saved; slew violations %d before, %d after; capacitance violations %d before, %d after" \
  [expr {$gcr_size_saved / double($::dbu) / $::dbu}] $gcr_size_slew_before $gcr_size_slew_after \
  $gcr_size_cap_before $gcr_size_cap_after]
dict for {step count} $gcr_size_steps {
  puts "SIZES: $count from $step"
}
if {$gcr_size_slew_after > $gcr_size_slew_before || $gcr_size_cap_after > $gcr_size_cap_before} {
  report_check_types -max_slew -max_capacitance -violators
  error "SIZES: the steps added slew or capacitance violations"
}
report_worst_slack -max
report_worst_slack -min
