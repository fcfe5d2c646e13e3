# LAYER RC
# Fitted by least squares to the OpenRCX extraction of run 28's routed base,
# over the 27,049 nets with more than 20 um of wire (scripts/rc_compare.py).
# The platform's correlation values gave Metal5 0.086 fF/um against the
# extracted 0.201, and nets over the SRAMs run on Metal5, so global route
# read +0.17 ns and 7 slew misses where the extraction of the same netlist
# read +0.05 ns and 71. Units are kohm and pF per um.
set layer_rc {
  Metal1 8.546e-03 1.0e-10
  Metal2 2.997e-03 1.353e-04
  Metal3 1.934e-03 1.661e-04
  Metal4 1.007e-03 1.606e-04
  Metal5 7.25e-04  2.010e-04
}

# Placement and the tree read the averages over the lengths routed on each
# layer, by all signal nets and by clock nets.
set signal_rc {1.624e-03 1.684e-04}
set clock_rc {1.949e-03 1.594e-04}

set via_rc {Via1 2.0e-03 Via2 2.0e-03 Via3 2.0e-03 Via4 2.0e-03 TopVia1 0.4e-03 TopVia2 0.22e-03}

# CORNER SCALING
# Sign-off reads one extraction with its capacitance scaled by 1.12 at the slow
# corner and by 0.88 at the fast one (the C_UNIT of its SPEF files), so each
# corner gets the same scaling here.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
  set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $scale}] -corner $corner
  set_wire_rc -clock -resistance [lindex $clock_rc 0] -capacitance [expr {[lindex $clock_rc 1] * $scale}] -corner $corner
  foreach {via resistance} $via_rc {
    set_layer_rc -via $via -resistance $resistance -corner $corner
  }
}
