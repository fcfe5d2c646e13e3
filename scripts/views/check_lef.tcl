read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS)/gcr_top.lef
set master [[ord::get_db] findMaster gcr_top]
if {$master eq "NULL"} {
  error "gcr_top.lef gives no gcr_top"
}

# FREE REGIONS
# Read back from the LEF itself, so that the check does not share the writer's
# arithmetic.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set regions {}
set outline [open $::env(VIEWS_WORK)/outline.txt]
while {[gets $outline line] >= 0} {
  lassign $line kind
  if {$kind eq "die"} {
    lassign $line kind die_x die_y
  }
}
close $outline
set outline [open $::env(VIEWS_WORK)/outline.txt]
while {[gets $outline line] >= 0} {
  lassign $line kind x0 y0 x1 y1
  if {$kind eq "free"} {
    lappend regions [lmap value [list [expr {$x0 - $die_x}] [expr {$y0 - $die_y}] [expr {$x1 - $die_x}] [expr {$y1 - $die_y}]] {
      expr {round($value * $dbu)}
    }]
  }
}
close $outline

set count 0
foreach box [$master getObstructions] {
  incr count
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "obstruction on [[$box getTechLayer] getName] enters the free region $region"
    }
  }
}
puts "gcr_top abstract: [$master getWidth] x [$master getHeight] dbu, $count obstruction shapes, none in [llength $regions] free regions"
