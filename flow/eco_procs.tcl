# PROCEDURES OF THE ROUTED-BLOCK ECO
# Shared by the ECO stage (flow/eco.tcl) and the clock stage
# (flow/clock_slew.tcl). Each sources this after load_design.

# TIMER THREADS
# The timer's threaded arrival search crashed once in run 20 (signal 11 in
# enqueueRefPinInputDelays) right after the SPEF was read, and passed on the
# same input before. Timing and repair run on one thread, and the router gets
# every core.
set_thread_count 1

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(GCR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTION
# The extractor runs on a written database in an openroad process of its own,
# because it rewrites every wire in place without its patch shapes, and
# detailed_route then reads some of the rewritten ends as diagonal segments
# (DRT-1010). Timing straight from the extractor crashed too, so the
# parasitics go through SPEF. Sign-off scales the one extraction by 1.12 at
# the slow corner and by 0.88 at the fast one, through the SPEF's capacitance
# unit, and so does each copy here.
proc gcr_extract {odb spef} {
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash $script >@ stdout 2>@ stderr
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF$" $scaled}]} {
      error "ECO: the capacitance unit of $spef was not rescaled"
    }
    read_spef -corner $corner $scaled
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# UNCHANGED CELLS
# Cells unchanged since the start of a round are locked while the repaired
# ones are legalized, so that only new and resized cells move. Every net on a
# cell that is new, moved or resized loses its wires and is routed again.
set ::block [ord::get_db_block]

proc gcr_snapshot {} {
  set ::before [dict create]
  set ::status [dict create]
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    dict set ::status [$inst getName] [$inst getPlacementStatus]
  }
}

proc gcr_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] &&
    [dict get $::before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

proc gcr_legalize {} {
  foreach inst [$::block getInsts] {
    if {[gcr_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::status [$inst getName]]
    }
  }
}

# From iteration 46 on the router works only on stubborn tiles, at two to four
# minutes an iteration on this block, and in run 17 those iterations left the
# same two violations that iteration 45 had.
proc gcr_route_touched {round} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    if {[gcr_unchanged $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "ECO: round $round routes [dict size $touched] nets again"
  if {![dict size $touched]} {
    return
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  gcr_guide_missing $touched $round
  global_connect
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 45 -verbose 1
  set_thread_count 1
  gcr_check_wires $round
}

# NETS WITHOUT GUIDES
# In round 5 of run 48's reduced revision a hold buffer's net, made inside
# the incremental global route before the antenna repair, came out of it with
# no guides, and the detailed router left it without wires. Its two pins lay
# 10 and 11 um apart, and taking a load off and putting it back inside an
# incremental session of its own gave it no guides either. A touched net with
# no guides therefore gets them over the global-route cells that its pins'
# bounding box covers, on Metal1 to Metal3, each with the via to the layer
# above, as the global router writes them.
proc gcr_guide_missing {touched round} {
  set grid [$::block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set tech [$::block getTech]
  set missing {}
  dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set box [odb::new_Rect [gcr_grid_floor $grid_x [tcl::mathfunc::min {*}$xs]] \
               [gcr_grid_floor $grid_y [tcl::mathfunc::min {*}$ys]] \
               [gcr_grid_ceil $grid_x [tcl::mathfunc::max {*}$xs]] \
               [gcr_grid_ceil $grid_y [tcl::mathfunc::max {*}$ys]]]
    foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal3} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box false
    }
    lappend missing $name
  }
  if {[llength $missing]} {
    puts "ECO: round $round gave guides to [llength $missing] nets that had none: [lrange $missing 0 9]"
  }
}

proc gcr_grid_floor {grid value} {
  set best [lindex $grid 0]
  foreach line $grid {
    if {$line <= $value} {
      set best $line
    }
  }
  return $best
}

proc gcr_grid_ceil {grid value} {
  foreach line $grid {
    if {$line > $value} {
      return $line
    }
  }
  return [lindex $grid end]
}

# UNROUTED NETS
# The router skips a net without guides and reports no violation for it.
proc gcr_check_wires {round} {
  set unrouted {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "ECO: round $round left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
  }
}

set ::dbu [$::block getDbUnitsPerMicron]

# ROUTED PATH
# The net's wire as a graph, and the shortest path from the driver's pin to
# the load's. The router writes a wire as short paths whose ends may meet
# another path part way along it, so each segment is cut at every end that
# lies on it, whatever the layer.
proc gcr_routed_path {net load} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set nodes [dict create]
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      dict set nodes [join $point ,] $point
      if {$last ne "" && $last ne $point} {
        lappend segments [list {*}$last {*}$point]
      }
      set last $point
    }
  }
  set edges [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on {}
    dict for {node point} $nodes {
      lassign $point x y
      if {($x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1))} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    foreach first [lrange $on 0 end-1] second [lrange $on 1 end] {
      set length [expr {[lindex $second 0] - [lindex $first 0]}]
      dict lappend edges [lindex $first 1] [list [lindex $second 1] $length]
      dict lappend edges [lindex $second 1] [list [lindex $first 1] $length]
    }
  }
  # Pieces may also meet through a pin's own metal (a diode's, in run 31's
  # test on the release), so the ends inside one pin's box are joined.
  set margin [expr {$::dbu / 5}]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside {}
    dict for {node point} $nodes {
      lassign $point x y
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
          && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        lappend inside $point
      }
    }
    foreach first $inside {
      foreach second $inside {
        set length [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
        if {$length > 0} {
          dict lappend edges [join $first ,] [list [join $second ,] $length]
        }
      }
    }
  }
  set ends {}
  foreach iterm [list [$net getFirstOutput] $load] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best ""
    foreach node [dict keys $edges] {
      lassign [split $node ,] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $node
      }
    }
    lappend ends $nearest
  }
  lassign $ends source target
  set distance [dict create $source 0]
  set previous [dict create]
  set open [list $source]
  while {[llength $open]} {
    set current [lindex $open 0]
    foreach node $open {
      if {[dict get $distance $node] < [dict get $distance $current]} {
        set current $node
      }
    }
    set open [lsearch -all -inline -exact -not $open $current]
    foreach edge [dict get $edges $current] {
      lassign $edge next length
      set through [expr {[dict get $distance $current] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $current
      }
    }
  }
  if {![dict exists $distance $target]} {
    error "ECO: no routed path on [$net getName] to [[$load getInst] getName]"
  }
  set path [list $target]
  while {[lindex $path 0] ne $source} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return [list $path [dict get $distance $target] $previous]
}
