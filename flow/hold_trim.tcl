# HOLD BUFFERS THAT COST SETUP
# Global route times the clock on its estimated wires, and in run 39 the
# trunk to clkbuf_0_clk read 0.81 pF there against 0.16 pF placed, because the
# router took it round the congested channel. Hold repair then delayed the
# slot grant inputs by up to 2.3 ns. Once routed and repeated, the same paths
# had 0.5 to 0.7 ns of hold slack and missed setup by up to 0.82 ns. Each hold
# buffer on a path that misses setup steps down the delay ladder while every
# path through it keeps the hold margin at the fast corner. Nothing else is
# repaired here, and the clock stage starts from the result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_out.odb 5_route.sdc

source [file join [file dirname [info script]] eco_procs.tcl]

set start $::env(RESULTS_DIR)/5_4_eco_out.odb
gcr_extract $start $::env(RESULTS_DIR)/5_4_trim_before.spef

# The port budgets count from the mean register arrival, which the SDC takes
# when it is read. Sign-off reads it on the extraction, and in run 39 its
# reference came 0.144 ns later than the flow's, so a slot grant path met
# here at +0.099 ns missed sign-off by 0.073 ns. The SDC is read again here.
read_sdc $::env(GCR_SDC)
set_propagated_clock [all_clocks]

set setup_target 0.05
set hold_margin 0.05
set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

# Only hold repair uses the delay cells, so each one on a path is a hold
# buffer. Its next rung, or none.
proc gcr_hold_step {inst ladder} {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  set rung [lsearch -exact $ladder $master]
  if {$rung < 0 || $rung == [llength $ladder] - 1} {
    return ""
  }
  return [lindex $ladder [expr {$rung + 1}]]
}

proc gcr_hold_slack {inst} {
  return [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min]
}

# LADDER
# A path end lasts only until the next timing update, so the endpoints are
# kept as pins.
set endpoints {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $setup_target -sort_by_slack] {
  lappend endpoints [get_property $end endpoint]
}
puts "TRIM: [llength $endpoints] endpoints under $setup_target ns of setup slack"
gcr_snapshot
remove_fillers
global_route -start_incremental

# BUFFER KNOTS
# Setup repair can string buffers in series on one net and then fail on it.
# In run 47's base 35 rebuffer cells between _64596_ and _67479_ lay within
# 214 um of half-perimeter and took 4.3 ns, and u_ingress.age_q[3] missed
# setup by 0.41 ns after the ECO. A run of at least four single-load buffers on a path under
# the setup target whose cells lie within 25 um of half-perimeter per buffer
# drives no wire, so it is removed and hold is repaired with the ECO's 20 ps.
# No repair_design follows: on global-route estimates it put a buffer on a
# net with four diodes in run 47, which then read 1.06 ns of slew at sign-off.
set knots {}
foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
  set run {}
  foreach point [concat [get_property $path points] {{}}] {
    if {$point ne ""} {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[string match sg13g2_buf_* $master] && [llength $loads] == 1} {
        lappend run [[sta::sta_to_db_inst $inst] getName]
        continue
      }
    }
    if {[llength $run] >= 4} {
      set xs {}
      set ys {}
      foreach name $run {
        lassign [[$::block findInst $name] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
      if {$span < 25.0 * [llength $run]} {
        lappend knots $run
        puts [format "TRIM: %d buffers from %s within %.0f um on the path to %s" [llength $run] \
          [lindex $run 0] $span [get_full_name $endpoint]]
      }
    }
    set run {}
  }
}

# The load after each knot moves to the net in front of it, and the knot's
# cells and nets are deleted in the database, inside the incremental session.
# The resizer's remove_buffers stopped on GRT-0703 here, because it estimates
# the merged net from the first buffer's route.
set removed 0
foreach run $knots {
  set cells [lmap name $run {$::block findInst $name}]
  if {"NULL" in $cells} {
    continue
  }
  set first [lindex $cells 0]
  set input [[$first findITerm A] getNet]
  set output [[[lindex $cells end] findITerm X] getNet]
  set load {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load $iterm
    }
  }
  if {[llength $load] != 1} {
    error "TRIM: the knot from [$first getName] ends on [llength $load] loads"
  }
  set load [lindex $load 0]
  $load disconnect
  $load connect $input
  dict unset ::before [[$load getInst] getName]
  foreach cell $cells {
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      dict unset ::before [[$iterm getInst] getName]
    }
  }
}
if {$removed} {
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
}
puts "TRIM: $removed buffers removed from [llength $knots] knots"

set stepped 0
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set slack_before [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0] slack]
  set moved 1
  while {$moved} {
    set moved 0
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
    if {[get_property $path slack] >= $setup_target} {
      break
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    foreach inst $cells {
      set next [gcr_hold_step $inst $ladder]
      if {$next eq ""} {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $inst] name]
      replace_cell $inst $next
      if {[gcr_hold_slack $inst] < $hold_margin} {
        replace_cell $inst $master
        continue
      }
      puts "TRIM: [get_full_name $inst] from $master to $next for $name"
      incr stepped
      set moved 1
      break
    }
  }
  set slack_after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0] slack]
  puts [format "TRIM: %s setup %.3f to %.3f ns" $name $slack_before $slack_after]
}
puts "TRIM: $stepped steps"

# SETUP LEFT AFTER THE LADDER
# A path can be held between hold and setup: in the first build of run 48's
# base the rec_ready input path to u_record_queue.rec_data[29] had a delay
# cell from round 2's hold repair on buffers that round 1 had sized down, and
# it ended the ECO at -0.436 ns; the ladder took it to -0.005 ns and stopped
# at sg13g2_dlygate4sd1_1, below which hold would fall under the margin. An
# endpoint still under zero gets setup repair by sizing and buffering, the
# reduced revision's moves, and hold is repaired after it with the ECO's 20
# ps, kept from undoing the setup.
set left 0
foreach endpoint $endpoints {
  if {[get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0] slack] < 0} {
    incr left
  }
}
puts "TRIM: $left endpoints under zero after the ladder"
if {$left} {
  repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -max_passes 200
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
report_checks -path_delay max -digits 3

gcr_legalize
global_route -end_incremental -allow_congestion -congestion_iterations 5
gcr_route_touched trim
orfs_write_db $::env(RESULTS_DIR)/5_4_trim_out.odb
