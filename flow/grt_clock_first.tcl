# GCELL GRID
# The grid lines are the gcells' lower edges, and the last gcell ends at the die.
proc gcr_gcell_edges {block} {
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  return [list [concat [$grid getGridX] [$die xMax]] [concat [$grid getGridY] [$die yMax]]]
}

proc gcr_gcell_of {edges coordinate} {
  return [expr {max(0, min([llength $edges] - 2, [lsearch -bisect -integer $edges $coordinate]))}]
}

proc gcr_gcell_centre {x_edges y_edges column row} {
  return [list [expr {([lindex $x_edges $column] + [lindex $x_edges [expr {$column + 1}]]) / 2}] \
            [expr {([lindex $y_edges $row] + [lindex $y_edges [expr {$row + 1}]]) / 2}]]
}

# ROUTED LENGTH FROM THE GUIDES
# A guide box spans whole gcells, so its wire runs from the middle of the first
# gcell to the middle of the last along the layer's direction.
proc gcr_guide_wire {net x_edges} {
  set gcell [expr {[lindex $x_edges 1] - [lindex $x_edges 0]}]
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    switch [[$guide getLayer] getName] {
      Metal2 - Metal4 { incr total [expr {max(0, [$box dy] - $gcell)}] }
      Metal3 - Metal5 { incr total [expr {max(0, [$box dx] - $gcell)}] }
    }
  }
  return $total
}

proc gcr_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y [$iterm isOutputSignal]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y [expr {[$bterm getIoType] eq "INPUT"}]]
    }
  }
  return $points
}

# DETOURED CLOCK NETS
# A clock net counts as detoured when its route is at least min_detour longer
# than its half-perimeter and at least ratio times it.
proc gcr_detoured_clock_nets {block min_detour ratio} {
  lassign [gcr_gcell_edges $block] x_edges y_edges
  set dbu [$block getDbUnitsPerMicron]
  set detoured {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [$net getGuides]]} {
      continue
    }
    set points [gcr_pin_points $net]
    if {[llength $points] < 2} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set routed [gcr_guide_wire $net $x_edges]
    if {$routed - $span >= $min_detour * $dbu && $routed >= $ratio * $span} {
      lappend detoured [list $net $routed $span]
    }
  }
  return $detoured
}

# SHORTEST WAY ROUND THE MACROS
# A net may run across an SRAM on Metal5 but never up or down over one, and
# never through the outline's notch. The way is grown from the driver's gcell
# to the nearest load not yet reached, one load at a time, and each gcell is
# returned with the direction (H or V) in which the way leaves it.
proc gcr_blocked_gcells {block x_edges y_edges} {
  set upright [dict create]
  set closed [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend boxes [list upright [$inst getBBox]]
    }
  }
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal5"} {
      lappend boxes [list closed [$obstruction getBBox]]
    }
  }
  foreach entry $boxes {
    lassign $entry kind box
    for {set column [gcr_gcell_of $x_edges [$box xMin]]} {$column <= [gcr_gcell_of $x_edges [expr {[$box xMax] - 1}]]} {incr column} {
      for {set row [gcr_gcell_of $y_edges [$box yMin]]} {$row <= [gcr_gcell_of $y_edges [expr {[$box yMax] - 1}]]} {incr row} {
        lassign [gcr_gcell_centre $x_edges $y_edges $column $row] x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          dict set $kind $column,$row 1
        }
      }
    }
  }
  return [list $upright $closed]
}

proc gcr_short_way {net x_edges y_edges upright closed} {
  set columns [expr {[llength $x_edges] - 1}]
  set rows [expr {[llength $y_edges] - 1}]
  set driver ""
  set loads {}
  foreach point [gcr_pin_points $net] {
    lassign $point x y output
    set node [gcr_gcell_of $x_edges $x],[gcr_gcell_of $y_edges $y]
    if {$output && $driver eq ""} {
      set driver $node
    } else {
      lappend loads $node
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set tree [dict create $driver 1]
  set way [dict create]
  set loads [lsort -unique $loads]
  while {[llength [set loads [lmap load $loads {expr {[dict exists $tree $load] ? [continue] : $load}}]]]} {
    set parent [dict create]
    set queue [dict keys $tree]
    foreach node $queue {
      dict set parent $node ""
    }
    set found ""
    while {[llength $queue] && $found eq ""} {
      set next_queue {}
      foreach node $queue {
        lassign [split $node ,] column row
        foreach {step_column step_row direction} {1 0 H -1 0 H 0 1 V 0 -1 V} {
          set next_column [expr {$column + $step_column}]
          set next_row [expr {$row + $step_row}]
          set next $next_column,$next_row
          if {$next_column < 0 || $next_row < 0 || $next_column >= $columns || $next_row >= $rows
              || [dict exists $parent $next] || [dict exists $closed $next]} {
            continue
          }
          if {$direction eq "V" && ([dict exists $upright $node] || [dict exists $upright $next])} {
            continue
          }
          dict set parent $next [list $node $direction]
          if {$next in $loads} {
            set found $next
            break
          }
          lappend next_queue $next
        }
        if {$found ne ""} {
          break
        }
      }
      set queue $next_queue
    }
    if {$found eq ""} {
      return {}
    }
    for {set node $found} {![dict exists $tree $node]} {set node $previous} {
      lassign [dict get $parent $node] previous direction
      dict set tree $node 1
      dict lappend way $node $direction
      dict lappend way $previous $direction
    }
  }
  return $way
}

# SIGNAL NETS IN THE WAY
# Every signal net with a guide of the way's direction in a gcell of a short
# way is a candidate there. Up to rip_count nets are taken in each such gcell,
# those already taken elsewhere first, then by name so that a rerun takes the
# same nets. Nets with a port are left in place.
proc gcr_nets_in_the_way {block ways x_edges y_edges rip_count} {
  set wanted [dict create]
  foreach way $ways {
    dict for {node directions} $way {
      foreach direction [lsort -unique $directions] {
        dict incr wanted $node,$direction
      }
    }
  }
  set candidates [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN} || [llength [$net getBTerms]]} {
      continue
    }
    foreach guide [$net getGuides] {
      switch [[$guide getLayer] getName] {
        Metal2 - Metal4 { set direction V }
        Metal3 - Metal5 { set direction H }
        default { continue }
      }
      set box [$guide getBox]
      for {set column [gcr_gcell_of $x_edges [$box xMin]]} {$column <= [gcr_gcell_of $x_edges [expr {[$box xMax] - 1}]]} {incr column} {
        for {set row [gcr_gcell_of $y_edges [$box yMin]]} {$row <= [gcr_gcell_of $y_edges [expr {[$box yMax] - 1}]]} {incr row} {
          if {[dict exists $wanted $column,$row,$direction]} {
            dict lappend candidates $column,$row,$direction [$net getName]
          }
        }
      }
    }
  }
  set ripped [dict create]
  dict for {key count} $wanted {
    if {![dict exists $candidates $key]} {
      continue
    }
    set nets [lsort -unique [dict get $candidates $key]]
    set need [expr {$count * $rip_count}]
    foreach net $nets {
      if {$need > 0 && [dict exists $ripped $net]} {
        incr need -1
      }
    }
    foreach net $nets {
      if {$need <= 0} {
        break
      }
      if {![dict exists $ripped $net]} {
        dict set ripped $net 1
        incr need -1
      }
    }
  }
  return [lmap name [dict keys $ripped] {$block findNet $name}]
}

# CLOCK FIRST
# Three incremental routes follow. The first takes the pins off the signal
# nets in the way and off the loads of the detoured clock nets, so that their
# routes are dropped. The second puts the clock loads back, and the clock nets
# are routed alone into the room left. The third puts the signal pins back and
# routes those nets round the clock nets. A net whose pins are taken off and
# put back within one incremental route keeps its old route (run 42's second
# trial), so each step needs a route of its own. No timing may be read until
# the last route, because the signal nets lack their pins before it.
proc gcr_grt_clock_first {{min_detour 400} {ratio 1.5} {rip_count 2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [gcr_gcell_edges $block] x_edges y_edges
  lassign [gcr_blocked_gcells $block $x_edges $y_edges] upright closed

  set detoured [gcr_detoured_clock_nets $block $min_detour $ratio]
  set ways {}
  set clock_nets {}
  foreach entry $detoured {
    lassign $entry net routed span
    set way [gcr_short_way $net $x_edges $y_edges $upright $closed]
    if {![dict size $way]} {
      puts "GRT CLOCK FIRST: no way found for [$net getName], left as routed"
      continue
    }
    lappend ways $way
    lappend clock_nets $net
    puts [format "GRT CLOCK FIRST: %s routed %.0f um for a span of %.0f um, short way %d gcells" \
      [$net getName] [expr {$routed / double($dbu)}] [expr {$span / double($dbu)}] [dict size $way]]
  }
  if {![llength $clock_nets]} {
    puts "GRT CLOCK FIRST: no detoured clock net"
    return 0
  }
  set ripped [gcr_nets_in_the_way $block $ways $x_edges $y_edges $rip_count]
  puts "GRT CLOCK FIRST: [llength $clock_nets] clock nets, [llength $ripped] signal nets in their way"

  # ROUTES DROPPED
  global_route -start_incremental
  set signal_pins {}
  foreach net $ripped {
    foreach iterm [$net getITerms] {
      lappend signal_pins [list $iterm $net]
      $iterm disconnect
    }
  }
  set clock_pins {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend clock_pins [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  global_route -end_incremental -allow_congestion

  # CLOCK NETS ALONE
  global_route -start_incremental
  foreach pin $clock_pins {
    lassign $pin iterm net
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion

  # SIGNAL NETS BACK
  global_route -start_incremental
  foreach pin $signal_pins {
    lassign $pin iterm net
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  gcr_check_pins_back [concat $clock_pins $signal_pins]
  return [llength $clock_nets]
}

proc gcr_check_pins_back {pins} {
  foreach pin $pins {
    lassign $pin iterm net
    if {[$iterm getNet] ne $net} {
      error "GRT CLOCK FIRST: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not back on [$net getName]"
    }
  }
}
