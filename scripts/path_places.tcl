# WORST SETUP PATH WITH PLACES
# Run inside the flow (make ... run RUN_SCRIPT=...) with PATH_ODB, PATH_SPEF
# (the slow corner's extraction) and PATH_COUNT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_ODB) 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(GCR_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PATH_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 1}]

report_checks -path_delay max -corner slow -group_path_count $count -fields {slew cap fanout} -digits 3 -path_group clk

foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -sort_by_slack -path_group clk] {
  puts [format "PATH slack %.3f ns  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts [format "%-60s %-18s %9s %9s %8s" pin cell x_um y_um hpwl_um]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set inst [$block findInst [regsub {/[^/]+$} $name ""]]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set span ""
    if {[get_property $pin direction] eq "output"} {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
          lappend xs $pin_x
          lappend ys $pin_y
        }
      }
      set span [format %.0f [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
    }
    puts [format "%-60s %-18s %9.2f %9.2f %8s" $name [[$inst getMaster] getName] $x $y $span]
  }
}
