# REPAIR MOVES
# eco.tcl calls repair_timing directly, not through the flow's helper, so the
# skip flags that keep the reduced netlist to buffering and sizing are added
# here to every call. Pin swapping and gate cloning would change connections.
rename repair_timing gcr_repair_timing
proc repair_timing {args} {
  foreach flag {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal} {
    if {$flag ni $args} {
      lappend args $flag
    }
  }
  gcr_repair_timing {*}$args
}

source [file join [file dirname [file dirname [file normalize [info script]]]] eco.tcl]
