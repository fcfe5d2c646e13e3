# LIBRARIES AND PARASITICS
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS)/gcr_top_$corner.spef
}

# CONSTRAINTS
# The committed SDC is read as sign-off reads its func mode. With the tree
# marked as built, at_mean_arrival picks each clock's reference register
# against both corners, and that choice is kept for the flattened copies.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(GCR_SDC)

set references [open $::env(VIEWS_WORK)/reference_pins.txt w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock name
  set pins [get_pins $name]
  if {[llength $pins] != 1 || [lindex $pins 0] ne $::clock_arrival::chosen($key)} {
    error "reference pin $name of $clock does not resolve to itself"
  }
  puts $references "$clock $name"
}
close $references

# INSERTION DELAY
# Each register clock pin takes the midpoint of its early and late arrival, as
# sign-off counts it. SRAM clock pins are left out, they lead on purpose.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set table [open $::env(VIEWS_WORK)/clock_latency.csv w]
puts $table "clock,corner,registers,min_ns,mean_ns,max_ns"
foreach clock [lsort [dict keys $latencies]] {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners $corner]} {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s,%s,%d,%.3f,%.3f,%.3f" $clock $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    puts $table $line
    puts "insertion delay $line"
  }
}
close $table
