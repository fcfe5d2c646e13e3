# ROUTING RESOURCES
# Metal2 carries most pin access and is derated most. Metal5 is the only
# signal layer over the SRAMs and keeps nearly all of its tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# SRAM ANTENNA DIODES
# A diode is placed beside every SRAM input and beside every gate that an SRAM
# output drives, then legalized. The router joins most of the input diodes
# through Metal3 or higher, so they do not cover the pin's Metal2, which the
# flow's copy of the SRAM abstracts covers instead (scripts/sram_antenna_lef.py).
# An input that a tie cell drives gets none: the tie's output diffusion is
# already on the net, and the kit's antenna deck counts any contacted
# diffusion of more than 0.16 um2 as a protection diode (in the kit's cell
# layouts the outputs of sg13g2_tiehi and sg13g2_tielo contact 0.39 and 0.30
# um2 of drain, the pin of sg13g2_antennanp 2.0 um2). The tie also stands near
# its pins: in run 47's base the 513 tie nets with SRAM pins spanned 55 um of
# half perimeter at the median and 187 um at most. Those inputs, the BIST,
# bit-mask and unused port-B inputs, had taken 1,954 of the 3,078 diodes
# (0.011 mm2).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc gcr_add_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "sram_diode_$::gcr_diode_index"]
  incr ::gcr_diode_index
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
set ::gcr_diode_index 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set outline [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y - [$outline yMin] < [$outline yMax] - $y ? [$outline yMin] - 4 * $dbu : [$outline yMax] + $dbu}]
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        gcr_add_diode $block $diode_master $net $x $y
      }
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $sram && [$load isInputSignal]} {
        lassign [$load getAvgXY] found load_x load_y
        gcr_add_diode $block $diode_master $net $load_x $load_y
      }
    }
  }
}
puts "SRAM antenna diodes: $::gcr_diode_index placed"
detailed_placement
global_connect
