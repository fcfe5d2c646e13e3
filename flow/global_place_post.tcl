# TIE CELLS
# repair_tie_fanout gives every tied pin a cell of its own. Once the cells are
# placed, pins on one level that fall in the same 50 um square share one tie
# cell, up to the kit's fanout limit of 8, and that cell moves to the middle of
# its pins for detailed placement to legalize. The SRAMs' A_DLY and B_DLY stay
# on a tie-high cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {50 * $dbu}]
array unset ties
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  incr tie_count
  set output [lindex [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {set iterm} else continue
  }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {$iterm eq $output} continue else {set iterm}
  }]
  if {[llength $loads] != 1} {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  if {!$found} {
    continue
  }
  lappend ties([$master getName],[expr {$x / $square}],[expr {$y / $square}]) \
    [list $x $y $inst $net [lindex $loads 0]]
}

set removed 0
foreach key [array names ties] {
  set members [lsort -integer -index 0 $ties($key)]
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set group [lrange $members $first [expr {$first + 7}]]
    lassign [lindex $group 0] x y kept kept_net
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y inst net load
      incr sum_x $x
      incr sum_y $y
      if {$inst eq $kept} {
        continue
      }
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set width [[$kept getMaster] getWidth]
    set height [[$kept getMaster] getHeight]
    $kept setLocation [expr {$sum_x / [llength $group] - $width / 2}] \
      [expr {$sum_y / [llength $group] - $height / 2}]
  }
}
puts "Tie cells: $tie_count before sharing, [expr {$tie_count - $removed}] after"
