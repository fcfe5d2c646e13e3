# SRAM CLOCK PINS
# The SRAM clock pins leave clk while the tree is built, so that the builder
# balances the registers alone. cts_post.tcl hangs them on the tree again about
# 0.5 ns ahead of the registers.
set ::gcr_sram_clocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      dict lappend ::gcr_sram_clocks $inst $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clocks: [dict size $::gcr_sram_clocks] SRAMs taken off clk"

# CLOCK GATES
source [file join [file dirname [info script]] clock_gate_place.tcl]
