set block [ord::get_db_block]

# OUTPUT PORT BUFFERS
# Global placement leaves each output's port buffer beside its register, and a
# port register that also feeds the core sits with the core, up to 2 mm from
# its pin (slot_req_addr in run 28). repair_design never buffers a net that
# drives a port, so those nets kept slews of 1.1 to 1.4 ns. Each buffer moves
# to its pin instead, and the net from the register becomes one that
# repair_design buffers. Detailed placement puts it on the nearest free site.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match output* [$buffer getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "output port [$bterm getName] has no placed pin"
  }
  set master [$buffer getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
puts "Output port buffers moved to their pins: $moved"

# CAPTURE REGISTERS
# Every SRAM output bit goes straight to a register, because the page buffers
# leave about 1.1 ns after their clock-to-output. The placer pulls each such
# register towards its loads instead, and in run 28 PB2's capture_data[3] sat
# 850 um from its pin behind five wire buffers, the worst setup path at
# +0.215 ns. Each register that an SRAM output drives alone moves beside its
# pin, so the long net is the one after it, with a whole cycle.
set captured 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set outline [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [lmap load [$net getITerms] {
      if {[$load isInputSignal]} {set load} else continue
    }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    set master [$register getMaster]
    lassign [$iterm getAvgXY] found x y
    if {$y - [$outline yMin] < [$outline yMax] - $y} {
      set y [expr {[$outline yMin] - [$master getHeight]}]
    } else {
      set y [$outline yMax]
    }
    $register setLocation [expr {$x - [$master getWidth] / 2}] $y
    incr captured
  }
}
puts "SRAM capture registers moved to their pins: $captured"

# TIE CELLS
# repair_tie_fanout gives every tied pin a cell of its own. Once the cells are
# placed, pins on one level that fall in the same 50 um square share one tie
# cell, up to the kit's fanout limit of 8, and that cell moves to the middle of
# its pins for detailed placement to legalize. The SRAMs' A_DLY and B_DLY stay
# on a tie-high cell. The registers above move first, so that their ties are
# shared where they now stand (run 29 shared one tie cell among capture
# registers up to 3 mm apart).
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
