# GLOBAL ROUTE OF THE REDUCED ECO REVISION
# The release's global_route.tcl, with one difference. In run 30 the
# incremental route after timing repair ended with an overflow of one track in
# three gcells between the SRAM columns (GRT-0115), and repair_antennas then
# refused to run (GRT-0045). When that happens the open incremental route is
# closed, the block is routed again in full, and the repair is made on that.
# The full route needs its own report file name: without one, run 30 wrote its
# congestion reports into the working folder, under a name taken from an
# antenna message.
rename repair_antennas gcr_repair_antennas_once
proc repair_antennas {args} {
  if {![catch {gcr_repair_antennas_once {*}$args} message]} {
    return $message
  }
  if {![string match "*GRT-0045*" $message]} {
    error $message
  }
  puts "ANTENNA: global route again in full after: $message"
  global_route -end_incremental -allow_congestion
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna.rpt
  global_route -start_incremental
  return [gcr_repair_antennas_once {*}$args]
}

source [file join [file dirname [info script]] .. global_route.tcl]
