# PORT REGISTERS AWAY FROM THE MEAN ARRIVAL
# Sign-off holds every register on a port path to 0.5 ns of the clock's mean
# register arrival at each corner. The tree meets that on placement estimates,
# but the router takes some of its nets round the SRAM columns. In run 40
# clknet_4_2_0_clk_regs spans 360 um and carried 0.46 pF of wire once routed,
# and put the core reset synchronizer at +0.765 ns at the slow corner, with
# the record queue's rec_valid and skid_valid at +0.527 ns behind a similar
# net. Such a register moves here to a nearby leaf net of the same gating
# whose registers arrive nearer the mean, or to a new leaf buffer on a nearby
# net of the tree above, where that net has room under the fanout limit of 8.
# A move that would cost a data input its setup margin is not made. Hold is then repaired as in the ECO stage, and the moved nets are
# routed again. The stage starts from the trim stage's database and writes
# 5_5_clock_ports.odb, which the slew splits (flow/clock_slew.tcl) start from.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_trim_out.odb 5_route.sdc
source [file join [file dirname [info script]] eco_procs.tcl]

set start $::env(RESULTS_DIR)/5_4_trim_out.odb
gcr_extract $start $::env(RESULTS_DIR)/5_5_ports_before.spef

# The mean arrival enters the port budgets when the SDC is read.
read_sdc $::env(GCR_SDC)
set_propagated_clock [all_clocks]

# This session read run 40's synchronizer 0.04 ns further from the mean than
# sign-off did. 0.45 ns leaves that and the wire that a move adds.
set limit [expr {[info exists ::env(PORT_SKEW_TARGET)] ? $::env(PORT_SKEW_TARGET) : 0.45}]
set radius [dict create leaf [expr {400 * $::dbu}] parent [expr {700 * $::dbu}] new [expr {700 * $::dbu}]]
set setup_margin 0.05

# REGISTERS
proc gcr_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*df* $master] && [$inst findITerm CLK] ne "NULL"}]
}

proc gcr_clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Sign-off takes the registers at the far end of each endpoint's worst setup
# path that starts at an input, and of each output's. Its functional mode holds
# test_mode and scan_en at 0, and so does this search: with test_mode free, the
# reset bypass gives rst_n the worst path to 4,514 reset pins.
proc gcr_port_registers {} {
  set held [get_ports {test_mode scan_en}]
  set_case_analysis 0 $held
  set found [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] == [get_property $end is_port]} {
      continue
    }
    set port [expr {[get_property $start is_port] ? $start : $end}]
    set register [expr {[get_property $start is_port] ? $end : $start}]
    if {[string match scan_* [get_name $port]]} {
      continue
    }
    dict set found [get_full_name [get_cells -of_objects $register]] 1
  }
  unset_case_analysis $held
  set registers {}
  foreach name [dict keys $found] {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "PORTS: no instance $name in the database"
    }
    if {[gcr_is_register $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

# GATING
# A clock net's gate is the first clock gate above it, and its phase the
# number of inverters on the way, so that a register only moves between nets
# that carry the same enable and edge.
proc gcr_clock_domain {net} {
  set inverters 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] [expr {$inverters % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master] || [[$inst getMaster] isBlock]} {
      return [list [$inst getName] [expr {$inverters % 2}]]
    }
    if {[string match sg13g2_inv* $master]} {
      incr inverters
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return [list [$inst getName] [expr {$inverters % 2}]]
    }
    set net [$input getNet]
  }
}

# TAPS
# A leaf net, whose every load is a register, gives its mean register
# arrival. A net that drives only clock buffers can take a new leaf buffer,
# and gives its loads' mean arrival plus the delay of the register's own leaf
# buffer.
proc gcr_clock_taps {} {
  set taps {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set registers {}
    set buffers {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[gcr_is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [gcr_clock_arrival $inst]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend buffers [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      } elseif {![string match sg13g2_antenna* $master]} {
        set other 1
      }
    }
    if {$other || ([llength $registers] && [llength $buffers])} {
      continue
    }
    if {[llength $registers]} {
      lappend taps [list $net [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] leaf]
    } elseif {[llength $buffers]} {
      lappend taps [list $net [expr {[tcl::mathop::+ {*}$buffers] / [llength $buffers]}] parent]
    }
  }
  return $taps
}

proc gcr_buffer_delay {net} {
  set driver [[$net getFirstOutput] getInst]
  set output [get_property [get_pins [$driver getName]/X] arrival_max_rise]
  set input [get_property [get_pins [$driver getName]/A] arrival_max_rise]
  return [expr {$output - $input}]
}

proc gcr_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Worst setup slack over the register's data, enable and reset inputs.
proc gcr_input_setup_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# MEAN ARRIVAL
foreach clock {clk hclk} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    if {[string match sg13g2_*df* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  dict set mean $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "PORTS: %s mean register arrival %.3f ns over %d registers" $clock [dict get $mean $clock] [llength $arrivals]]
}

# PORT REGISTERS OVER THE LIMIT
set registers [gcr_port_registers]
set far {}
foreach inst $registers {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set offset [expr {[gcr_clock_arrival $inst] - [dict get $mean $clock]}]
  if {abs($offset) > $limit} {
    lappend far [list $inst $clock $offset]
  }
}
puts "PORTS: [llength $registers] port registers, [llength $far] more than $limit ns from their mean"
if {![llength $registers]} {
  error "PORTS: no port register was found"
}

# MOVES
# The later stage of a synchronizer takes the net that its first stage took,
# where that net has room, so that the path between them keeps its timing.
proc gcr_data_driver {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL" || [[$data getNet] getFirstOutput] eq "NULL"} {
    return ""
  }
  return [[[[$data getNet] getFirstOutput] getInst] getName]
}

gcr_snapshot
remove_fillers
global_route -start_incremental
set taps [gcr_clock_taps]
set moved [dict create]
set old_drivers {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach entry [lsort -index 3 [lmap item $far {list {*}$item [[lindex $item 0] getName]}]] {
  lassign $entry inst clock offset
  set iterm [$inst findITerm CLK]
  set old [$iterm getNet]
  set domain [gcr_clock_domain $old]
  set leaf_delay [gcr_buffer_delay $old]
  lassign [$iterm getAvgXY] found x y
  set slack [gcr_input_setup_slack $inst]
  set first [gcr_data_driver $inst]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival kind
    if {$net eq $old || [gcr_load_count $net] >= 8} {
      continue
    }
    if {$kind eq "parent"} {
      set arrival [expr {$arrival + $leaf_delay}]
    }
    set new_offset [expr {$arrival - [dict get $mean $clock]}]
    if {abs($new_offset) > $limit - 0.05} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > [dict get $radius $kind]} {
      continue
    }
    set shift [expr {$new_offset - $offset}]
    if {$slack ne "" && $shift < 0 && $slack + $shift < $setup_margin} {
      continue
    }
    if {[gcr_clock_domain $net] ne $domain} {
      continue
    }
    set preferred [expr {[dict exists $moved $first] && [dict get $moved $first] eq [$net getName]}]
    if {$best eq "" || $preferred || (![lindex $best 4] && $distance < [lindex $best 1])} {
      set best [list $net $distance $new_offset $kind $preferred]
    }
  }
  if {$best eq ""} {
    puts [format "PORTS: %s at %+.3f ns has no clock net within reach" [$inst getName] $offset]
    continue
  }
  lassign $best net distance new_offset kind

  # A new leaf buffer stands next to the tap's driver, so that the long wire
  # is its own and not the tap's, whose other loads keep their arrival. It
  # joins the taps, so that the next registers nearby can share it.
  if {$kind eq "parent"} {
    lassign [[[$net getFirstOutput] getInst] getLocation] buffer_x buffer_y
    set step [expr {30 * $::dbu}]
    set buffer_x [expr {$buffer_x + max(-$step, min($step, $x - $buffer_x))}]
    set buffer_y [expr {$buffer_y + max(-$step, min($step, $y - $buffer_y))}]
    set index 0
    while {[$::block findInst "port_clock_buffer_$index"] ne "NULL" || [$::block findNet "port_clock_net_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $::block $buffer_master "port_clock_buffer_$index"]
    set leaf [odb::dbNet_create $::block "port_clock_net_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "PORTS: port_clock_buffer_%d on %s at (%.1f, %.1f) um" $index [$net getName] \
      [expr {$buffer_x / double($::dbu)}] [expr {$buffer_y / double($::dbu)}]]
    lappend taps [list $leaf [expr {$new_offset + [dict get $mean $clock]}] new]
    set net $leaf
  }
  lappend old_drivers [[$old getFirstOutput] getInst]
  $iterm disconnect
  $iterm connect $net
  dict set moved [$inst getName] [$net getName]
  puts [format "PORTS: %s from %s at %+.3f ns to %s at %+.3f ns (%s), %.0f um away, setup slack %s ns" \
    [$inst getName] [$old getName] $offset [$net getName] $new_offset $kind [expr {$distance / double($::dbu)}] $slack]
}
puts "PORTS: [dict size $moved] registers moved"

# The moved registers and their old drivers count as changed, so that the old
# and new clock nets lose their wires and are routed again.
foreach name [concat [dict keys $moved] [lmap inst $old_drivers {$inst getName}]] {
  dict set ::before $name moved
}
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
gcr_legalize
global_route -end_incremental -allow_congestion -congestion_iterations 5
gcr_route_touched ports
orfs_write_db $::env(RESULTS_DIR)/5_5_clock_ports.odb
