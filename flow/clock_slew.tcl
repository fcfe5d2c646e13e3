# CLOCK PINS OVER THE TYPICAL SLEW LIMIT
# The ECO stage (flow/eco.tcl) repeats only clock nets over the slow corner's
# 0.85 ns. Sign-off also holds every register clock pin to 150 ps at the
# typical corner: in run 30 release 1.2's reduced ECO revision read 153.4 ps,
# and in run 38 release 1.3's base read 168.77 ps on two pins of
# clknet_2_3_0 below the record queue's die 0 gate, a sg13g2_buf_16 that
# drives four registers beside it and a far-sink buffer 250 um north with a
# diode. Here each net with a pin over the target gets a sg13g2_buf_16 halfway
# along its routed path to its farthest load, and the loads and diodes beyond
# it move to the buffer's net. Run 30's trial left a far diode on the near
# net, which kept the wire.
#
# Round 1 splits, round 2 repairs antennas where a limit is broken, fills and
# writes 5_route.odb. Each runs in an openroad process of its own, as the ECO
# stage's rounds do. They start from the port registers' moves
# (flow/clock_ports.tcl), which start from the trim stage's 5_4_trim_out.odb,
# so that the stage can be redone without stacking on an earlier run of itself.
set clock_round $::env(CLOCK_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] antenna_margin.tcl]
load_design [lindex {- 5_5_clock_ports.odb 5_5_clock_split.odb} $clock_round] 5_route.sdc
source [file join [file dirname [info script]] eco_procs.tcl]

# 140 ps leaves 10 ps under sign-off's 150, for the difference between this
# extraction and sign-off's own.
set target [expr {[info exists ::env(CLOCK_SLEW_TARGET)] ? $::env(CLOCK_SLEW_TARGET) : 0.140}]

# TYPICAL CORNER
# The flow's session has the slow and fast corners. The typical slews come
# from an openroad process of its own with only the typical Liberty, on the
# unscaled extraction that gcr_extract wrote, as sign-off times that corner.
# Only the registers' clock pins are read, as sign-off's slew check counts
# them (7,446 in run 38): in run 38's test a clock gate's CLK pin read 268 ps,
# which no check limits, and the tree's buffers and inverters are left out too.
proc gcr_typical_clock_slews {odb report} {
  set spef [file rootname $odb].spef
  set script [file rootname $odb]_typical.tcl
  set channel [open $script w]
  puts $channel "foreach library {$::env(TYP_LIB_FILES)} { read_liberty \$library }"
  puts $channel "read_db $odb"
  puts $channel "set ::clock_tree_built 1"
  puts $channel "read_sdc $::env(GCR_SDC)"
  puts $channel "set_propagated_clock \[all_clocks\]"
  puts $channel "read_spef $spef"
  puts $channel "set output \[open $report w\]"
  puts $channel {
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || !([string match sg13g2_sdf* [$master getName]]
        || [string match sg13g2_df* [$master getName]])} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts $output [format "%s %s %s %.5f" [$net getName] [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [get_property $pin slew_max]]
    incr count
  }
}
puts $output "END $count"
close $output
}
  close $channel
  exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 -no_splash $script >@ stdout 2>@ stderr

  # Every line is a pin or the closing count, and the count must match.
  set slews {}
  set channel [open $report]
  set closed 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^END ([0-9]+)$} $line all count]} {
      set closed 1
    } elseif {[llength $line] == 4 && [string is double [lindex $line 3]]} {
      lappend slews $line
    } else {
      error "ECO: unreadable line in $report: $line"
    }
  }
  close $channel
  if {!$closed || $count != [llength $slews] || ![llength $slews]} {
    error "ECO: $report is incomplete ([llength $slews] pins)"
  }
  return $slews
}

proc gcr_worst_clock_slews {slews target} {
  set worst [lindex [lsort -real -decreasing -index 3 $slews] 0]
  puts [format "ECO: %d clock pins at the typical corner, worst %.1f ps at %s/%s on %s" [llength $slews] \
    [expr {[lindex $worst 3] * 1000}] [lindex $worst 1] [lindex $worst 2] [lindex $worst 0]]
  set nets [dict create]
  foreach entry $slews {
    lassign $entry net inst term slew
    if {$slew > $target} {
      dict lappend nets $net [format "%s/%s %.1f ps" $inst $term [expr {$slew * 1000}]]
    }
  }
  return $nets
}

# The node of the wire nearest to a pin.
proc gcr_nearest_node {previous source iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest $source
  set best ""
  foreach node [concat [list $source] [dict keys $previous]] {
    lassign [split $node ,] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $node
    }
  }
  return $nearest
}

# THE REPEATER
# It stands at FRACTION of the routed length from the driver to the farthest
# load, and takes every load and diode beyond it on the wire, so that a diode
# stays on the net of the gates whose wire it protects.
proc gcr_split_clock_net {net_name fraction} {
  # The typical corner's report is read as Tcl lists, which drops the
  # database's backslashes before brackets.
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no clock net $net_name"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
    error "ECO: clock net $net_name has no driver or no wire"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far ""
  set far_distance -1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  lassign [gcr_routed_path $net $far] path length tree
  set goal [expr {$fraction * $length}]
  set walked 0
  foreach node [lrange $path 1 end] before [lrange $path 0 end-1] {
    lassign [split $before ,] x0 y0
    lassign [split $node ,] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $step >= $goal} {
      set part [expr {$step > 0 ? ($goal - $walked) / double($step) : 0}]
      set x [expr {round($x0 + $part * ($x1 - $x0))}]
      set y [expr {round($y0 + $part * ($y1 - $y0))}]
      set downstream $node
      break
    }
    set walked [expr {$walked + $step}]
  }

  # A load moves when its own path from the driver runs through the wire
  # beyond the split.
  set source [lindex $path 0]
  set beyond {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set node [gcr_nearest_node $tree $source $iterm]
    while {$node ne $source && $node ne $downstream} {
      set node [dict get $tree $node]
    }
    if {$node eq $downstream} {
      lappend beyond $iterm
    }
  }

  set index 0
  while {[$::block findInst "eco_clock_split_$index"] ne "NULL" || [$::block findNet "eco_clock_split_net_$index"] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set repeater [odb::dbInst_create $::block $master "eco_clock_split_$index"]
  set split [odb::dbNet_create $::block "eco_clock_split_net_$index"]
  $split setSigType CLOCK
  set moved 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {$iterm in $beyond} {
      $iterm disconnect
      $iterm connect $split
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr diodes
      } else {
        incr moved
      }
    }
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $split
  $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  puts [format "ECO: %s split at (%.1f, %.1f) um, %.0f of %.0f um along the path to %s; %d loads and %d diodes moved" \
    $net_name [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [expr {$goal / double($::dbu)}] \
    [expr {$length / double($::dbu)}] [[$far getInst] getName] $moved $diodes]
  return [list $net_name [$split getName]]
}

# THE DRIVER
# The tree stage sizes its buffers on placement parasitics
# (flow/clock_tree_sizes.tcl), and in the first build of run 48 the record
# queue's die gates' leaf nets, routed past the SRAM columns, read up to 232
# ps at the typical corner behind sg13g2_buf_4 and sg13g2_buf_8 leaves, where
# a split at half the path left 167.7 ps. A net over the target whose driver
# is a tree buffer below sg13g2_buf_16 gets that size back in place of a
# split. The buffer keeps its origin, and its nets are routed again.
proc gcr_size_up_clock_driver {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no clock net $net_name"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_buf_4 sg13g2_buf_8}} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] sg13g2_buf_16
  puts "ECO: $net_name driver [$inst getName] from $master to sg13g2_buf_16"
  return 1
}

# ROUND 1: THE SPLITS
# With no pin over the target the database goes on unchanged.
if {$clock_round == 1} {
  set start $::env(RESULTS_DIR)/5_5_clock_ports.odb
  gcr_extract $start [file rootname $start].spef
  set nets [gcr_worst_clock_slews [gcr_typical_clock_slews $start \
    $::env(RESULTS_DIR)/5_5_clock_start_typical.txt] $target]
  set fraction [expr {[info exists ::env(CLOCK_SPLIT_FRACTION)] ? $::env(CLOCK_SPLIT_FRACTION) : 0.5}]
  dict for {net_name pins} $nets {
    puts "ECO: $net_name over [format %.0f [expr {$target * 1000}]] ps at [join $pins {, }]"
  }
  if {[dict size $nets]} {
    gcr_snapshot
    remove_fillers
    global_route -start_incremental
    dict for {net_name pins} $nets {
      if {![gcr_size_up_clock_driver $net_name]} {
        gcr_split_clock_net $net_name $fraction
      }
    }
    gcr_legalize
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    gcr_route_touched clock
  }
  file delete $::env(RESULTS_DIR)/5_5_clock_changed
  if {[dict size $nets]} {
    close [open $::env(RESULTS_DIR)/5_5_clock_changed w]
  }
  orfs_write_db $::env(RESULTS_DIR)/5_5_clock_split.odb
  exit
}

# ROUND 2: HOLD, ANTENNAS AND FILL
# A resized or split clock driver moves its registers' arrival, and in the
# first build of run 48 the base ended this stage at -0.01 ns of hold. Round 2
# therefore extracts round 1's result and repairs hold with the ECO's 20 ps
# where round 1 changed anything.
if {[file exists $::env(RESULTS_DIR)/5_5_clock_changed]} {
  set start $::env(RESULTS_DIR)/5_5_clock_split.odb
  gcr_extract $start [file rootname $start].spef
  # The port budgets count from the mean register arrival, which the SDC
  # takes when it is read, as in the trim stage.
  read_sdc $::env(GCR_SDC)
  set_propagated_clock [all_clocks]
  gcr_snapshot
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  gcr_legalize
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  gcr_route_touched clock_hold
}

# Diodes go in only where a limit is broken. With the release's 10% margin,
# repair_antennas stopped with signal 11 in RepairAntennas::setDiodeLoc in run
# 31's test on release 1.2's routed base, in the split's process and in a new
# one, on three nets that the split had not touched.
# The diodes' nets are routed again, and a reroute can break a rule again:
# in the first build of run 48 the base's 94 nets took 125 diodes and 3 were
# still over once routed. So the repair runs up to three times.
check_antennas -report_file $::env(REPORTS_DIR)/5_5_clock_antennas_before.log
for {set attempt 1} {$attempt <= 3 && [ant::antenna_violation_count] > 0} {incr attempt} {
  gcr_snapshot
  remove_fillers
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) -diode_only -allow_congestion
  gcr_legalize
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  gcr_route_touched clock_antennas_$attempt
  check_antennas
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_clock_antennas.log
if {[ant::antenna_violation_count] > 0} {
  error "ECO: [ant::antenna_violation_count] antenna violations after the clock splits"
}
gcr_check_antennas 10 $::env(REPORTS_DIR)/5_5_clock_antennas_margin.log
# Fillers are taken out and placed again in every case, where round 1 or the
# repair took them out and where neither did.
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

set final $::env(RESULTS_DIR)/5_route.odb
gcr_extract $final [file rootname $final].spef
set left [gcr_worst_clock_slews [gcr_typical_clock_slews $final \
  $::env(RESULTS_DIR)/5_5_clock_typical.txt] $target]
dict for {net_name pins} $left {
  puts "ECO: $net_name still over at [join $pins {, }]"
}
