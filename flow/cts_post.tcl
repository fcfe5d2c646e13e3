# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so that at_mean_arrival gives the
# port delays against the mean register arrival. SDC_FILE is unset here.
set ::clock_tree_built 1
read_sdc $::env(GCR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE BUFFER SIZES
source [file join [file dirname [info script]] clock_tree_sizes.tcl]

# FAR SINKS
# The builder hangs a sink on a leaf net wherever the sink was placed. In run
# 19 the front end's core reset synchronizer sat 1,270 um south of its hclk
# leaf buffer and its two clock pins took 265 ps of slew at the typical corner.
# Gate clock pins more than 600 um from their leaf driver get a buffer beside
# them, one for each group within 100 um of each other. Register clock pins
# get one beyond 200 um, because in run 22 a leaf of five registers spanning
# 300 um was routed with 1,250 um of wire and its farthest register, 263 um
# from the driver, took 153.8 ps at the typical corner. A gate keeps the
# longer limit, since a buffer ahead of it delays its whole gated tree. The
# buffer and its net take the tree's signal type and a numbered name.
set far_limit [expr {600 * $dbu}]
set far_register_limit [expr {200 * $dbu}]
set group_limit [expr {100 * $dbu}]
set far_groups {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set limit $far_register_limit
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      set limit $far_limit
    }
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
      continue
    }
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $group_limit} {
        lset groups $index [list $group_x $group_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lappend far_groups [list [$net getName] {*}$group]
  }
}

# FAR SINKS ON PARENT NETS
# Where the leaf net's driver is a buffer whose own input net has room under
# the fanout limit, the far buffer is driven from that input net, beside the
# leaf buffer, so that its sinks arrive about with the leaf's other sinks. In
# run 39 the base's u_arbiter.done_fail, a register on a port path, sat behind
# a far buffer on its leaf net, 0.29 ns after the leaf, and sign-off read the
# port registers' spread from the mean arrival at 0.503 ns against 0.5 ns. A
# leaf behind a clock gate, or whose parent is full or a port's net, keeps
# its far buffer on the leaf net.
proc gcr_far_parent {block net_name reserved} {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK" || [llength [$parent getBTerms]]} {
    return NULL
  }
  set loads [expr {[dict exists $reserved $parent] ? [dict get $reserved $parent] : 0}]
  foreach iterm [$parent getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads >= 8} {
    return NULL
  }
  return $parent
}

# The leaf-net buffers go in first, through the timer. The buffers on parent
# nets are then made in odb, like the fanout buffers below, since a resizer
# command after such an edit stops on an inconsistent parasitics state
# (EST-0104).
set reserved [dict create]
set far_plan {}
foreach group $far_groups {
  set parent [gcr_far_parent $block [lindex $group 0] $reserved]
  if {$parent ne "NULL"} {
    dict incr reserved $parent
  }
  lappend far_plan [list $parent {*}$group]
}
set index 0
foreach entry $far_plan {
  lassign $entry parent net_name x y members
  if {$parent eq "NULL"} {
    set pins [lmap iterm $members {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 10}]] \
      -buffer_name far_clock_$index -net_name far_clock_net_$index
    puts "FAR SINKS: far_clock_$index drives [llength $members] pins of $net_name"
  }
  incr index
}
set index 0
set far_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach entry $far_plan {
  lassign $entry parent net_name x y members
  if {$parent ne "NULL"} {
    set buffer [odb::dbInst_create $block $far_master "far_parent_clock_$index"]
    set buffer_net [odb::dbNet_create $block "far_parent_clock_net_$index"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $members {
      $iterm connect $buffer_net
    }
    $buffer setLocation $x [expr {$y + 10 * $dbu}]
    $buffer setPlacementStatus PLACED
    puts "FAR SINKS: far_parent_clock_$index drives [llength $members] pins of $net_name from [$parent getName]"
  }
  incr index
}
# FANOUT
# The kit's fanout limit of 8 holds on clock nets too. In run 21 the builder
# left the two level-1 buffers of gen_stream[1].u_packer.crc_clk with 16 sinks
# each, below its sink clustering. A clock net with more than 8 loads gets its
# loads split, in order of x, into groups of at most 8, each behind a buffer
# at the group's centre. The detailed placement below legalizes them.
set fanout_index 0
set fanout_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= 8} {
    continue
  }
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set buffer [odb::dbInst_create $block $fanout_master "fanout_clock_$fanout_index"]
    set buffer_net [odb::dbNet_create $block "fanout_clock_net_$fanout_index"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach load $group {
      [lindex $load 2] connect $buffer_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group] - [$fanout_master getWidth] / 2}] \
      [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr fanout_index
  }
  puts "FANOUT: [$net getName] had $count loads, now $groups buffers"
}
detailed_placement
estimate_parasitics -placement

# GATED SUBTREES
source [file join [file dirname [info script]] clock_gate_balance.tcl]

# REGISTER ARRIVAL
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match sg13g2_sdf* [get_property [get_lib_cells -of_objects $cell] name]]
      && [get_property $pin clocks] ne "" && [get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "SRAM clocks: mean clk register arrival %.3f ns over %d flops" $register_arrival [llength $arrivals]]

# SRAM TAPS
# Each SRAM gets a clock buffer of its own, driven from the tree net whose
# driver is nearest in arrival to the target, less the buffer's own delay, and
# close to the SRAM. Nets already at the fanout limit of 8 are passed over.
set tap_delay 0.20
set target [expr {$register_arrival - 0.5 - $tap_delay}]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]

# A tap must sit above every clock gate, so only nets reached from the clk
# port through buffers alone are taken.
proc gcr_tree_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
    continue
  }
  if {[gcr_tree_root $net] ne "clk"} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lassign [$driver getAvgXY] found x y
  lappend candidates [list $net $x $y [get_property $pin arrival_max_rise]]
}

proc gcr_pick_tap {candidates pin_x pin_y target dbu} {
  set best {}
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.0005 * $distance}]
    if {$cost < $best_cost && [llength [$net getITerms]] <= 8} {
      set best_cost $cost
      set best [list $net $arrival]
    }
  }
  return $best
}

set taps [dict create]
set index 0
dict for {sram iterms} $::gcr_sram_clocks {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  lassign [gcr_pick_tap $candidates $pin_x $pin_y $target $dbu] source source_arrival
  set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$index"]
  set tap_net [odb::dbNet_create $block "sram_clock_$index"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $source
  [$tap findITerm X] connect $tap_net
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  set outline [$sram getBBox]
  set side [expr {$pin_y - [$outline yMin] < [$outline yMax] - $pin_y ? -1 : 1}]
  $tap setLocation [expr {$pin_x - [$tap_master getWidth] / 2}] [expr {$pin_y + $side * 10 * $dbu}]
  $tap setPlacementStatus PLACED
  dict set taps $sram [list $tap $source_arrival $pin_x $pin_y]
  incr index
}
global_connect
estimate_parasitics -placement

# SECOND PICK
# A tap whose SRAM lands more than 0.08 ns off the 0.5 ns lead moves to a
# source earlier or later by the error, since the wire to a distant source
# adds delay that the first pick could not see.
dict for {sram tap_entry} $taps {
  lassign $tap_entry tap source_arrival pin_x pin_y
  set iterm [lindex [dict get $::gcr_sram_clocks $sram] 0]
  set arrival [get_property [get_pins [$sram getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  set error [expr {0.5 - ($register_arrival - $arrival)}]
  if {abs($error) > 0.08} {
    lassign [gcr_pick_tap $candidates $pin_x $pin_y [expr {$source_arrival - $error}] $dbu] source
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $source
  }
  puts [format "SRAM clocks: %s taps %s" [$sram getName] [[[$tap findITerm A] getNet] getName]]
}
estimate_parasitics -placement

# SRAM CLOCK REPORT
foreach sram [dict keys $::gcr_sram_clocks] {
  foreach iterm [dict get $::gcr_sram_clocks $sram] {
    set pin [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    puts [format "SRAM clocks: %s/%s at %.3f ns, %.3f ns ahead of the registers" [$sram getName] \
      [[$iterm getMTerm] getName] [get_property $pin arrival_max_rise] \
      [expr {$register_arrival - [get_property $pin arrival_max_rise]}]]
  }
}

# REPAIR AFTER THE TREE
repair_timing_helper
detailed_placement

# SUPPLIES
global_connect
