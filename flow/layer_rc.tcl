source $::env(PLATFORM_DIR)/setRC.tcl

# CORNER SCALING
# Sign-off reads one extraction with its capacitance scaled by 1.12 at the slow
# corner and by 0.88 at the fast one (the C_UNIT of its SPEF files). The
# platform's values serve the typical corner, so each corner gets them scaled
# here, and the flow repairs against the capacitance that sign-off will see.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [split [read $channel] \n]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $platform_rc {
    if {[regexp {^(set_(?:layer|wire)_rc .*)-capacitance (\S+)(.*)$} $line -> head capacitance tail]} {
      {*}$head -capacitance [expr {$capacitance * $scale}] {*}$tail -corner $corner
    } elseif {[regexp {^set_layer_rc -via } $line]} {
      {*}$line -corner $corner
    }
  }
}
