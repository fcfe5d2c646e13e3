# ROUNDS
# Each round runs in an openroad process of its own. A second detailed_route
# in one session found no access point for a hold buffer that the session had
# added after its first (DRT-0073, run 21), and after 74 diodes it stayed at
# some 520 violations where a new process routes clean.
set eco_round $::env(ECO_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] antenna_margin.tcl]
load_design [lindex {- 5_3_fillcell.odb 5_4_eco_round1.odb 5_4_eco_round2.odb 5_4_eco_round3.odb 5_4_eco_round4.odb 5_4_eco_round5.odb} $eco_round] 5_route.sdc

source [file join [file dirname [info script]] eco_procs.tcl]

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
  # Cells with setup to spare step down in size here, so that the later
  # rounds repair slew, hold and antennas on their new wires.
  source [file join [file dirname [info script]] cell_sizes.tcl]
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

  # HALFWAY ALONG THE ROUTED PATH (gcr_routed_path in flow/eco_procs.tcl)
  lassign [gcr_routed_path $net $load] path length tree
  set half [expr {$length / 2.0}]
  set walked 0
  set node [lindex $path end]
  foreach next [lrange $path 1 end] before [lrange $path 0 end-1] {
    lassign [split $before ,] x0 y0
    lassign [split $next ,] x1 y1
    set walked [expr {$walked + abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked >= $half} {
      set node $next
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
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [expr {$length / double($::dbu)}] [[$load getInst] getName]]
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
# The clock stage (flow/clock_slew.tcl) starts from this database and writes
# 5_route.odb, so that it can be redone without stacking on an earlier one.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_out.odb
gcr_extract $::env(RESULTS_DIR)/5_4_eco_out.odb $::env(RESULTS_DIR)/5_4_eco_after.spef
