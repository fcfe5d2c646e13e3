# TREE BUFFER SIZES
# The builder makes every tree buffer a sg13g2_buf_16. In run 47's base that
# was 1,337 leaf and 839 inner buffers, 0.099 of the 1.066 mm2 of cells, and
# the final utilization stood 1.8 points over its band. Each buffer that the
# builder left on a clock net is resized here, from the deepest level up, to
# the smallest size whose slew at each of its loads stays within the limit at
# the slow corner on placement parasitics, so that a buffer is sized after
# its loads and sees their new input capacitance. A smaller driver above
# raises its loads' input slew a little, so a last pass sizes up one step any
# buffer whose loads then read more than the limit. The far-sink, fanout and
# tap buffers that cts_post.tcl adds come after this and keep their size.
# Run 47's routed base read 99.8 ps of clock-pin slew at the typical corner,
# against sign-off's 150 ps, from a tree whose worst clock pin read 0.139 ns
# here; on run 47's tree database the sizing below read 0.169 ns.
set gcr_tree_slew_limit 0.15
set gcr_tree_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc gcr_tree_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  return [expr {[[$output getNet] getSigType] eq "CLOCK" && [[$input getNet] getSigType] eq "CLOCK"}]
}

# Levels of tree buffers above the buffer, up to a port, a gate or a root
# buffer whose input is no tree net.
proc gcr_tree_level {inst} {
  set level 0
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [gcr_tree_buffer [$driver getInst]] && $level < 100} {
    incr level
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $level
}

proc gcr_tree_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Leaves, whose loads are registers and gates, start from sg13g2_buf_4, and
# inner buffers from sg13g2_buf_8. On run 47's tree database that gave 1,430
# sg13g2_buf_4, 680 sg13g2_buf_8 and 32 sg13g2_buf_16 for 2,142 sg13g2_buf_16
# (0.059 mm2 less), put the mean register arrival 0.23 ns later at the slow
# corner, and left the latest register 0.28 ns after the mean, as before;
# sg13g2_buf_4 on the inner levels as well put the mean 1.7 ns later and hold
# at -0.61 ns. replace_cell leaves the placement estimate of
# the nets around the cell as it was, so each level is sized in steps, with
# the estimate made again after each step.
proc gcr_tree_leaf {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [gcr_tree_buffer [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

set gcr_tree_levels [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[gcr_tree_buffer $inst] && [[$inst getMaster] getName] eq "sg13g2_buf_16"
      && [llength [[[$inst findITerm X] getNet] getITerms]] > 1} {
    dict lappend gcr_tree_levels [gcr_tree_level $inst] $inst
  }
}
set gcr_tree_buffers [concat {*}[dict values $gcr_tree_levels]]
set gcr_tree_area_before 0.0
foreach inst $gcr_tree_buffers {
  set gcr_tree_area_before [expr {$gcr_tree_area_before + [[$inst getMaster] getArea]}]
}
foreach level [lsort -integer -decreasing [dict keys $gcr_tree_levels]] {
  set pending {}
  foreach inst [dict get $gcr_tree_levels $level] {
    lappend pending [list $inst [expr {[gcr_tree_leaf $inst] ? 0 : 1}]]
  }
  while {[llength $pending]} {
    foreach entry $pending {
      lassign $entry inst size
      replace_cell [get_cells [$inst getName]] [lindex $gcr_tree_sizes $size]
    }
    estimate_parasitics -placement
    set next {}
    foreach entry $pending {
      lassign $entry inst size
      if {$size < [llength $gcr_tree_sizes] - 1 && [gcr_tree_load_slew $inst] > $gcr_tree_slew_limit} {
        lappend next [list $inst [expr {$size + 1}]]
      }
    }
    set pending $next
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  set raised 0
  foreach inst $gcr_tree_buffers {
    set size [lsearch -exact $gcr_tree_sizes [[$inst getMaster] getName]]
    if {$size < [llength $gcr_tree_sizes] - 1 && [gcr_tree_load_slew $inst] > $gcr_tree_slew_limit} {
      replace_cell [get_cells [$inst getName]] [lindex $gcr_tree_sizes [expr {$size + 1}]]
      incr raised
    }
  }
  estimate_parasitics -placement
  puts "TREE SIZES: pass [expr {$pass + 1}] sized up $raised buffers"
  if {!$raised} {
    break
  }
}

set gcr_tree_area_after 0.0
set gcr_tree_counts [dict create]
set gcr_tree_worst 0.0
foreach inst $gcr_tree_buffers {
  set gcr_tree_area_after [expr {$gcr_tree_area_after + [[$inst getMaster] getArea]}]
  dict incr gcr_tree_counts [[$inst getMaster] getName]
  set gcr_tree_worst [expr {max($gcr_tree_worst, [gcr_tree_load_slew $inst])}]
}
set gcr_tree_dbu2 [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
puts [format "TREE SIZES: %d buffers (%s), %.0f um2 before, %.0f um2 after, worst load slew %.3f ns at the slow corner" \
  [llength $gcr_tree_buffers] $gcr_tree_counts [expr {$gcr_tree_area_before / $gcr_tree_dbu2}] \
  [expr {$gcr_tree_area_after / $gcr_tree_dbu2}] $gcr_tree_worst]
