# ROUNDS
# Each round runs in an openroad process of its own. A second detailed_route
# in one session found no access point for a hold buffer that the session had
# added after its first (DRT-0073, run 21), and after 74 diodes it stayed at
# some 520 violations where a new process routes clean.
set eco_round $::env(ECO_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] antenna_margin.tcl]
load_design [lindex {- 5_3_fillcell.odb 5_4_eco_round1.odb 5_4_eco_round2.odb 5_4_eco_round3.odb 5_4_eco_round4.odb 5_4_eco_round5.odb} $eco_round] 5_route.sdc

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
  global_connect
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 45 -verbose 1
  set_thread_count 1
  gcr_check_wires $round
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

# ROUND 1: SETUP ON THE ROUTED BLOCK
# In run 17 the write path's registers across PB1 and PB2 read 156 fF on the
# placement estimate and 400 fF extracted, so the repairs run on the
# extraction of the routed block.
if {$eco_round == 1} {
  gcr_extract $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_before.spef
  gcr_snapshot
  remove_fillers
  global_route -start_incremental
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes 200
  gcr_legalize
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  gcr_route_touched 1
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round1.odb
  exit
}

# ROUND 2: ELECTRICAL AND HOLD ON THE NEW WIRES
# The first round's buffers have no parasitics until they are routed. One of
# run 18's drove 700 fF once routed, and estimates from global routes stopped
# on nets whose routes missed a pin (RSZ-0074, runs 20 and 21). So the block is
# extracted again with round 1's wires, and slew, capacitance, setup and hold
# are repaired on that.
if {$eco_round == 2} {
gcr_extract $::env(RESULTS_DIR)/5_4_eco_round1.odb $::env(RESULTS_DIR)/5_4_eco_round1.spef
gcr_snapshot
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes 200
# Round 2 times the block exactly as sign-off does, so hold keeps 20 ps here.
# With the flow's 60 ps it took 166 delay buffers in run 21, and the reroute
# of their nets stayed above 400 violations for 20 iterations.
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
gcr_legalize
global_route -end_incremental -allow_congestion -congestion_iterations 5
gcr_route_touched 2
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round2.odb
exit
}

# ROUND 3: ELECTRICAL ON THE ROUTED HOLD BUFFERS
# Run 21 signed off with 2 slew and 4 capacitance pins over at the slow
# corner, on nets that round 2 buffered or delayed on global-route estimates
# and then routed. Slew and capacitance are repaired once more on the
# extraction of round 2's wires, by buffering and sizing alone, and hold with them.
# repair_design sizes on global-route estimates, and in the first build of run
# 22 it left a nand3_1 whose routed wire gave 2.85 ns of slew and an SRAM output
# at 68.5 fF against 64, both over their limits on each extraction. So each
# driver still over a limit on the extraction first goes one size up, and an
# SRAM output or a cell with no larger size gets a buffer beside its pin. The
# reduced revision starts from the base's final database, so a name may
# already be taken.
# CLOCK REPEATERS
# A clock net that crosses a column of SRAMs is routed round it, since the
# channel between the columns is full: in run 29 the net into clkbuf_0_clk
# took 2,245 um and 0.97 ns of slew. A buffer beside the driver would only
# slow it, so a sg13g2_buf_16 goes halfway along the routed path to the load
# instead, and drives that load alone.
proc gcr_clock_repeater {load} {
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
    error "ECO: clock net [$net getName] has no driver or no wire"
  }

  # ROUTED PATH AS A GRAPH
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set edges [dict create]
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
      set node [join $point ,]
      if {$last ne "" && $last ne $node} {
        lassign [split $last ,] last_x last_y
        set length [expr {abs([lindex $point 0] - $last_x) + abs([lindex $point 1] - $last_y)}]
        dict lappend edges $last [list $node $length]
        dict lappend edges $node [list $last $length]
      }
      set last $node
    }
  }

  # SHORTEST PATH FROM DRIVER TO LOAD
  set ends {}
  foreach iterm [list $driver $load] {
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
    if {$current eq $target} {
      break
    }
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
    error "ECO: the routed wire of clock net [$net getName] does not join its driver to [[$load getInst] getName]"
  }

  # HALFWAY POINT
  set path [list $target]
  while {[lindex $path 0] ne $source} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set half [expr {[dict get $distance $target] / 2.0}]
  foreach node $path {
    if {[dict get $distance $node] >= $half} {
      break
    }
  }
  lassign [split $node ,] x y

  set index 0
  while {[$::block findInst "eco_clock_repeater_$index"] ne "NULL" || [$::block findNet "eco_clock_net_$index"] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set repeater [odb::dbInst_create $::block $master "eco_clock_repeater_$index"]
  set repeated [odb::dbNet_create $::block "eco_clock_net_$index"]
  $repeated setSigType CLOCK
  $load disconnect
  $load connect $repeated
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $repeated
  $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  puts [format "ECO: clock net %s repeated at (%.1f, %.1f) um, halfway along %.0f um to %s" [$net getName] \
    [expr {$x / double([$::block getDbUnitsPerMicron])}] [expr {$y / double([$::block getDbUnitsPerMicron])}] \
    [expr {[dict get $distance $target] / double([$::block getDbUnitsPerMicron])}] [[$load getInst] getName]]
}

proc gcr_fix_drivers {report} {
  set drivers [dict create]
  set clock_loads {}
  set parsed 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)/([^/\s]+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line \
          all inst_name term_name limit slack]} {
      continue
    }
    incr parsed
    if {$slack >= 0.01 * $limit} {
      continue
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "ECO: no instance $inst_name in the violator report"
    }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK"} {
      if {[$iterm isInputSignal]} {
        lappend clock_loads $iterm
      }
    } elseif {$driver ne "NULL"} {
      dict set drivers [$net getName] $driver
    }
  }
  close $channel
  if {!$parsed} {
    error "ECO: no pin could be read from $report"
  }
  foreach load $clock_loads {
    gcr_clock_repeater $load
  }
  set index 0
  dict for {net_name driver} $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set bigger "NULL"
    if {[regexp {^(.*)_([0-9]+)$} [$master getName] all family size]} {
      foreach larger {2 4 8 16} {
        set bigger [[ord::get_db] findMaster ${family}_$larger]
        if {$larger > $size && $bigger ne "NULL"} {
          break
        }
        set bigger "NULL"
      }
    }
    if {[$master getType] ne "BLOCK" && $bigger ne "NULL"} {
      $inst swapMaster $bigger
      puts "ECO: [$inst getName] sized from [$master getName] to [$bigger getName]"
      continue
    }
    set net [$driver getNet]
    while {[$::block findInst "eco_driver_buffer_$index"] ne "NULL" || [$::block findNet "eco_driver_net_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] "eco_driver_buffer_$index"]
    set buffered [odb::dbNet_create $::block "eco_driver_net_$index"]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO: $net_name buffered beside [$inst getName]"
    incr index
  }
}

# Each driver of a pin within 1% of its slew or capacitance limit on the
# extraction read last. report_check_types -violators leaves out a slack
# within its fuzzy zero: in run 25 an SRAM output at 64.89 fF against 64 was
# missing from it, and -verbose showed it VIOLATED. So the worst pins are
# listed with their slacks and judged here.
proc gcr_fix_violators {round} {
  set report $::env(RESULTS_DIR)/5_4_eco_round${round}_violators.txt
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -max_count 2000 -digits 5
  sta::redirect_file_end
  gcr_fix_drivers $report
}

if {$eco_round == 3} {
  gcr_extract $::env(RESULTS_DIR)/5_4_eco_round2.odb $::env(RESULTS_DIR)/5_4_eco_round2.spef
  gcr_snapshot
  global_route -start_incremental
  gcr_fix_violators 3
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  # Round 2's hold margin is worn down once its buffers are routed: run 25
  # began round 3 at +0.01 ns and signed off at +0.004 ns, on a path from the
  # registers' gated clock to the ungated one. Hold is repaired once more on
  # the extraction, with the same 20 ps.
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
  gcr_legalize
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  gcr_route_touched 3
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round3.odb
  exit
}

# ANTENNAS AFTER ROUTING
# Antennas are repaired on the routed wires only. In run 21 a repair on global
# routes before round 2's routing put four diodes on each of two nets of round
# 1's slew buffers, whose reroute then crossed the Metal5 straps over PB1 and
# PB2 and left 52 shorts. repair_antennas stopped on GRT-0232 in run 17,
# because the ECO's reroute leaves some overflow, so it runs with
# -allow_congestion. The kit's deck also counts the Metal1 of a cell's own
# input pin, which check_antennas leaves out (up to 4 on a limit of 200), so
# diodes go in at a 10% margin, on the cumulative limits too (antenna_margin.tcl).
# In run 19 the 534 markers of the strict deck sat on the 55 pins that this
# check found after the ECO's reroute, and one more at 201.
proc gcr_diode_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Rounds 4 to 6 repair in one call each, so that the detailed_route is the
# first of its process, and route the diodes' nets again as the other rounds
# route theirs. Round 5 repeats the repair on round 4's wires, because in the
# first build of run 22 one net that took a diode in round 4 was still over the
# Metal2 limit once routed. A diode is a load too: in run 25 round 4's 68
# diodes took an SRAM output to 64.89 fF against 64 at the slow corner, with
# no repair after them. So round 5 first extracts round 4's wires and mends
# each driver still over a limit as round 3 does.
# Round 6 repairs only where a net still breaks a rule at the kit's own limits
# once round 5's diodes are routed: in the reduced revision of run 26, round 5
# put two diodes on net13403, and its reroute left Metal3 at a cumulative ratio
# of 311.58, which sign-off failed.
# A buffer that the driver fix adds must come inside the incremental global
# route, or its net gets no guides: in run 28 eco_driver_net_0 of round 3 was
# left open at sign-off.
gcr_snapshot
if {$eco_round == 5} {
  gcr_extract $::env(RESULTS_DIR)/5_4_eco_round4.odb $::env(RESULTS_DIR)/5_4_eco_round4.spef
}
set diodes_before [gcr_diode_count]
if {$eco_round == 6} {
  remove_fillers
  set violations [check_antennas]
} else {
  set violations -
}
if {$violations ne "0"} {
  global_route -start_incremental
  if {$eco_round == 5} {
    gcr_fix_violators 5
    # A clock repeater of round 3 moves its branch's arrival, and round 5 is
    # the first to see it extracted.
    repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
  }
  gcr_repair_antennas 10 sg13g2_antennanp -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) \
    -diode_only -allow_congestion
  gcr_legalize
  global_route -end_incremental -allow_congestion -congestion_iterations 5
}
puts "ECO: round $eco_round added [expr {[gcr_diode_count] - $diodes_before}] diodes"
gcr_route_touched $eco_round
if {$eco_round in {4 5}} {
  check_antennas
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round$eco_round.odb
  exit
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
gcr_check_antennas 10 $::env(REPORTS_DIR)/5_4_eco_antennas_margin.log
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
gcr_extract $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_after.spef
