read_db $::env(REDUCED_BASE_ODB)
source $::env(REDUCED_BASE_FLOORPLAN)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# BASE POSITIONS
# Kept for the displacement report after legalization.
set channel [open $::env(OBJECTS_DIR)/reduced_base_positions.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  puts $channel [list [$inst getName] {*}[$inst getLocation]]
}
close $channel

# FILL AND DIODES
# Every antenna diode goes, the SRAM diodes included, because the global route
# stage places the SRAM diodes again under the same names.
set removed [dict create CORE_SPACER 0 CORE_ANTENNACELL 0]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    dict incr removed $type
    odb::dbInst_destroy $inst
  }
}
puts "REDUCED: removed [dict get $removed CORE_SPACER] fill cells and [dict get $removed CORE_ANTENNACELL] antenna diodes"

# ROUTING
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
  $net clearGuides
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
puts "REDUCED: removed the wires of $routed nets"

# CLOCK TREE
# Buffers and inverters behind the clk and hclk ports are the builder's and
# the SRAM taps and far-sink buffers of cts_post.tcl, because the placed base
# had no cell on its clock nets but the sinks and the clock gates. Each sink
# goes back to the port net or to the output of its clock gate.
set tree {}
set moves {}
foreach port {clk hclk} {
  set root [[$block findBTerm $port] getNet]
  set queue [list [list $root $root]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net root
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        # An inverter that drives anything would flip the clock, and the
        # builder uses them only as dummy loads.
        if {[string match sg13g2_inv_* $master] && $output ne "NULL" && [llength [$output getITerms]] > 1} {
          error "clock tree inverter [$inst getName] drives [$output getName]"
        }
        lappend tree $inst
        if {$output ne "NULL"} {
          lappend queue [list $output $root]
        }
      } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [list $output $output]
        if {$net ne $root} {
          lappend moves [list $iterm $root]
        }
      } elseif {$net ne $root} {
        lappend moves [list $iterm $root]
      }
    }
  }
}
foreach move $moves {
  lassign $move iterm root
  $iterm disconnect
  $iterm connect $root
}
set tree_nets [dict create]
foreach inst $tree {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tree_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
dict for {name net} $tree_nets {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "clock tree net $name still has pins"
  }
  odb::dbNet_destroy $net
}
puts "REDUCED: removed [llength $tree] clock tree cells, [llength $moves] sink pins back on their root nets"
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  puts "REDUCED: $port drives [expr {[llength [$net getITerms]]}] pins"
}

# STRIP
# The die's south edge rises by the strip's height, so the west leg ends at the
# strip's top edge and the notch keeps its top edge. Blockages and
# obstructions of the notch are cut at the new edge.
lassign $::gcr_strip strip_x0 strip_y0 strip_x1 strip_y1
lassign $::gcr_notch notch_x0 notch_y0 notch_x1 notch_y1
if {$strip_x1 != $notch_x0 || $strip_y0 != $notch_y0} {
  error "the strip $::gcr_strip does not meet the notch $::gcr_notch"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    if {[$box yMin] < round($strip_y1 * $dbu) && [$box xMin] < round($strip_x1 * $dbu)} {
      error "macro [$inst getName] overlaps the strip"
    }
  }
}
set new_south [expr {round($strip_y1 * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < $new_south} {
    set region [list [$box xMin] $new_south [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    if {[lindex $region 3] > $new_south} {
      odb::dbBlockage_create $block {*}$region
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] < $new_south} {
    set layer [$box getTechLayer]
    set region [list [$box xMin] $new_south [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
    if {[lindex $region 3] > $new_south} {
      odb::dbObstruction_create $block $layer {*}$region
    }
  }
}

# ROWS
# Rows go up to the strip's top edge plus the base's south core margin as
# placed on the row grid, which is the rule floorplan_post.tcl uses at the
# notch.
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_right [expr {round($strip_x1 * $dbu)}]
set strip_top [expr {round($strip_y1 * $dbu) + ([$core yMin] - [$die yMin])}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_top && [$box xMin] < $strip_right} {
    odb::dbRow_destroy $row
    incr cut
  }
}
set row_boxes [lmap row [$block getRows] {$row getBBox}]
$block setCoreArea [odb::new_Rect \
  [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]] \
  [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]] \
  [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]]
set core [$block getCoreArea]
puts "REDUCED: removed $cut rows under [expr {$strip_top / double($dbu)}] um,\
  core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]\
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"

# SOUTH PINS
# Pins on the west leg's south edge move up by the strip height exactly, so
# their order and x stay.
set shift [expr {round(($strip_y1 - $strip_y0) * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set south 0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$y0 == [$die yMin] && $x1 <= $strip_right} {
        set south 1
      }
    }
    if {!$south} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "REDUCED: moved $moved south pins up by [expr {$shift / double($dbu)}] um"

# DIE AREA
$block setDieArea [odb::new_Rect [$die xMin] $new_south [$die xMax] [$die yMax]]
set die [$block getDieArea]
puts "REDUCED: die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# POWER GRID
# The base grid and its supply pins go, and pdn.tcl draws both again over the
# shorter rows.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PDN_TCL)
pdngen
global_connect

write_db $::env(RESULTS_DIR)/2_floorplan.odb

# FLOORPLAN FILES
set folder $::env(GCR_FLOORPLAN)
file mkdir $folder
file copy -force $::env(REDUCED_BASE_FLOORPLAN)/outline.tcl $::env(REDUCED_BASE_FLOORPLAN)/macros.tcl $folder
proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
set channel [open $folder/floorplan.mk w]
puts $channel "export DIE_AREA = [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $channel "export CORE_AREA = [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
close $channel
set channel [open $folder/pins.tcl w]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [format "place_pin -pin_name {%s} -layer %s -location {%s %s} -pin_size {%s %s}" \
        [$bterm getName] [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [um [$box getDX]] [um [$box getDY]]]
    }
  }
}
close $channel
