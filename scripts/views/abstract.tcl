read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc overlaps {box region} {
  lassign $region x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# REGIONS LEFT TO THE CHIP
# The floorplan closes the notch (and any area given away) with obstructions
# on every routing layer. They are collected here and then removed from the
# session only, so that they neither count as our shapes in the abstract nor
# mark TopMetal2 as used.
set regions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set region [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                   [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
  if {[lindex $region 0] < [lindex $region 2] && [lindex $region 1] < [lindex $region 3]
      && [lsearch -exact $regions $region] < 0} {
    lappend regions $region
  }
  odb::dbObstruction_destroy $obstruction
}
if {![llength $regions]} {
  error "no obstruction marks the notch"
}

set outline [open $::env(VIEWS_WORK)/outline.txt w]
puts $outline "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach region $regions {
  puts $outline "free [join [lmap value $region {microns $value}]]"
}
close $outline

# NOTHING OF OURS IN THE FREE REGIONS
# Signal wires are left to the router, which takes the obstructions as hard.
set intruders {}
foreach inst [$block getInsts] {
  foreach region $regions {
    if {[overlaps [$inst getBBox] $region]} { lappend intruders "instance [$inst getName]" }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      foreach region $regions {
        if {[overlaps $shape $region]} { lappend intruders "supply [$net getName]" }
      }
    }
  }
}
foreach fill [$block getFills] {
  foreach region $regions {
    if {[overlaps [$fill getBBox] $region]} { lappend intruders "fill" }
  }
}
if {[llength $intruders]} {
  error "[llength $intruders] objects in the free regions: [lrange $intruders 0 9]"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/gcr_top.raw.lef

# PIN TABLE
# x and y give the centre of each pin shape. Supply straps are listed with
# edge "area".
set table [open $::env(VIEWS)/gcr_top_pins.csv w]
puts $table "name,edge,layer,x,y,width,height"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge area
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        set edge ""
        foreach region $regions {
          lassign $region x0 y0 x1 y1
          if {[$box yMin] == $y1 || [$box xMax] == $x0 || [$box xMin] == $x1 || [$box yMax] == $y0} {
            set edge notch
          }
        }
        if {$edge eq ""} { error "pin [$bterm getName] lies on no edge" }
      }
      puts $table [join [list [$bterm getName] $edge [[$box getTechLayer] getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]] ,]
    }
  }
}
close $table

# HAND-OFF CONSTRAINTS
# Each flattened mode is read once here, so that a command that does not parse
# stops the target before the views are written.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
foreach mode $::env(VIEW_MODES) {
  read_sdc $::env(VIEWS)/gcr_top_$mode.sdc
}
