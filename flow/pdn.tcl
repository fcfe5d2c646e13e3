# GLOBAL CONNECTIONS
# The SRAM array supply VDDARRAY! is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 STRAP OFFSET
# cut_rows ends each row about 2.3 um short of a macro side. Where a strap
# crosses that end, the rail overlaps it by too little for the via stack to
# TopMetal1 (PDN-0110), so the offset is taken that keeps the strap edges
# farthest from every row end. VDD and VSS straps alternate every half pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width 5.0
set strap_pitch 50.0
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set row_ends {}
foreach row [$block getRows] {
  lappend row_ends [expr {[[$row getBBox] xMin] / double($dbu) - $core_x}] \
    [expr {[[$row getBBox] xMax] / double($dbu) - $core_x}]
}
set half_pitch [expr {$strap_pitch / 2}]
set strap_offset 0.0
set best_clearance -1.0
for {set offset 0.0} {$offset < $half_pitch} {set offset [expr {$offset + 0.25}]} {
  set clearance $half_pitch
  foreach end $row_ends {
    foreach edge [list [expr {$offset - $strap_width / 2}] [expr {$offset + $strap_width / 2}]] {
      set distance [expr {fmod(abs($end - $edge), $half_pitch)}]
      set clearance [expr {min($clearance, $distance, $half_pitch - $distance)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set strap_offset $offset
  }
}
puts "TopMetal1 strap offset $strap_offset um, strap edges at least $best_clearance um from a row end"

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross the upright Metal4 supply pins of every SRAM. VDD! pins
# are only 38.8 um long, so the VDD straps repeat every 30 um.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
