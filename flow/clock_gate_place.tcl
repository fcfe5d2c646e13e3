# CLOCK GATE PLACES
# Each clock gate moves to the centroid of its sinks before the tree is built,
# since the builder roots a gate's subtree at the gate wherever the placer left
# it. A gate whose sinks span more than 1,200 um in x or y is first split by
# region, so that no sink lies more than 600 um from its gate in x or y, the
# distance beyond which cts_post.tcl gives a gate's clock pin a buffer. A
# region with fewer than 8 sinks (one leaf cluster) joins the nearest larger
# one. The original keeps the largest region and its name, and each clone
# takes the same clock, enable and test enable, the suffix _clone_N and a net
# with the same suffix.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_size [expr {1200 * $dbu}]
set region_minimum 8

proc gcr_pin_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc gcr_gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set gates [lmap inst [$block getInsts] {
  expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

# REGIONS AND CLONES
set clone_count 0
foreach gate $gates {
  set sinks [gcr_gate_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  if {[tcl::mathfunc::max {*}$xs] - $left <= $region_size && [tcl::mathfunc::max {*}$ys] - $bottom <= $region_size} {
    continue
  }

  set regions [dict create]
  foreach iterm $sinks x $xs y $ys {
    dict lappend regions [list [expr {($x - $left) / $region_size}] [expr {($y - $bottom) / $region_size}]] $iterm
  }
  set large [dict filter $regions script {key members} {expr {[llength $members] >= $region_minimum}}]
  if {![dict size $large]} {
    continue
  }
  dict for {key members} $regions {
    if {[dict exists $large $key]} {
      continue
    }
    lassign [gcr_pin_centroid $members] x y
    set nearest ""
    set nearest_distance ""
    dict for {large_key large_members} $large {
      lassign [gcr_pin_centroid $large_members] large_x large_y
      set distance [expr {abs($x - $large_x) + abs($y - $large_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $large_key
        set nearest_distance $distance
      }
    }
    dict set large $nearest [concat [dict get $large $nearest] $members]
  }
  if {[dict size $large] < 2} {
    continue
  }

  set ordered [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} [lmap {key members} $large {list $key $members}]]
  set gated_net [[$gate findITerm GCLK] getNet]
  set index 0
  foreach entry [lrange $ordered 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
    $clone_net setSigType CLOCK
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm [lindex $entry 1] {
      $iterm connect $clone_net
    }
    $clone setLocation {*}[$gate getLocation]
    $clone setPlacementStatus PLACED
    lappend gates $clone
    incr clone_count
  }
  puts "CLOCK GATES: [$gate getName] split into [llength $ordered] regions of [join [lmap entry $ordered {llength [lindex $entry 1]}] {, }] sinks"
}
if {$clone_count} {
  global_connect
}

# MOVE TO CENTROIDS
set starts [dict create]
foreach gate $gates {
  set sinks [gcr_gate_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  dict set starts $gate [$gate getLocation]
  lassign [gcr_pin_centroid $sinks] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
}
detailed_placement

set moves {}
dict for {gate start} $starts {
  lassign $start start_x start_y
  lassign [$gate getLocation] x y
  set distance [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]
  lappend moves $distance
  puts [format "CLOCK GATES: %s moved %.1f um to (%.1f, %.1f) for %d sinks" [$gate getName] $distance \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength [gcr_gate_sinks $gate]]]
}
if {[llength $moves]} {
  puts [format "CLOCK GATES: %d gates, %d clones, moves of %.1f um mean and %.1f um most" [llength $moves] \
    $clone_count [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]
}
