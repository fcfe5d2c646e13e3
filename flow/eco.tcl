source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# TIMER THREADS
# The timer's threaded arrival search crashed once in run 20 (signal 11 in
# enqueueRefPinInputDelays) right after the SPEF was read, and passed on the
# same input before. Timing and repair run on one thread, and the router gets
# every core.
set_thread_count 1

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(GCR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTION
# The extractor runs on the input in an openroad process of its own, because
# it rewrites every wire in place without its patch shapes, and detailed_route
# then reads some of the rewritten ends as diagonal segments (DRT-1010). Timing
# straight from the extractor crashed too, so the parasitics go through SPEF.
# Sign-off scales the one extraction by 1.12 at the slow corner and by 0.88 at
# the fast one, through the SPEF's capacitance unit, and so does each copy here.
set extract_script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
set channel [open $extract_script w]
puts $channel "read_db $::env(RESULTS_DIR)/5_3_fillcell.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef"
close $channel
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash $extract_script >@ stdout 2>@ stderr

proc gcr_read_scaled_spef {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF$" $scaled}]} {
      error "ECO: the capacitance unit of $spef was not rescaled"
    }
    read_spef -corner $corner $scaled
  }
}
gcr_read_scaled_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# UNCHANGED CELLS
# Unchanged cells are locked while the repaired ones are legalized, so that
# only new and resized cells move. Every net on a cell that is new, moved or
# resized loses its wires and is routed again.
set ::block [ord::get_db_block]
set ::before [dict create]
set ::status [dict create]
foreach inst [$::block getInsts] {
  dict set ::before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set ::status [$inst getName] [$inst getPlacementStatus]
}

proc gcr_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] &&
    [dict get $::before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

proc gcr_legalize {} {
  foreach inst [$::block getInsts] {
    if {[gcr_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::status [$inst getName]]
    }
  }
}

# SETUP ON EXTRACTED VALUES
# In run 17 the write path's registers across PB1 and PB2 read 156 fF on the
# placement estimate and 400 fF extracted, so the first repairs run on the
# extraction of the routed block.
# The guides in the database predate the route stage's diodes, and in run 20
# the first estimate from them stopped on a net whose route reached one of its
# three pins (RSZ-0074). Every net is therefore routed globally again here,
# with the global route stage's resources, and detailed routing later follows
# these guides for the nets it reroutes.
remove_fillers
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_iterations 5
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes 200
gcr_legalize
global_route -end_incremental -allow_congestion -congestion_iterations 5

# REPAIR ON GLOBAL ROUTES
# Nets made above have no extraction, and taken as bare pins one buffer of run
# 18 drove 700 fF once routed. Every net now takes its global route, which
# gives the new nets their wires, so slew and capacitance are repaired again
# after the ECO's own buffering, and hold is repaired last.
# The repairs run outside an incremental session, as in the global route
# stage. Inside one, repair_design asked the router for the tree of a net it
# had just buffered, whose route still ended at the old pins (RSZ-0074 in runs
# 20 and in the reduced revision's first trial).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes 200
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.0
global_route -start_incremental
gcr_legalize
global_route -end_incremental -allow_congestion -congestion_iterations 5

# ANTENNAS BEFORE ROUTING
# repair_antennas reroutes the nets it protects and stopped on GRT-0232 in run
# 17, because the ECO's reroute leaves some overflow. It runs with
# -allow_congestion here and after detailed routing.
global_route -start_incremental
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 10 -allow_congestion
gcr_legalize
global_route -end_incremental -allow_congestion -congestion_iterations 5

# TOUCHED NETS
set touched [dict create]
foreach inst [$::block getInsts] {
  if {[gcr_unchanged $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ROUTING
# From iteration 46 on the router works only on stubborn tiles, at two to four
# minutes an iteration on this block, and in run 17 those iterations left the
# same two violations that iteration 45 had.
global_connect
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 45 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS AFTER ROUTING
# The kit's deck also counts the Metal1 of a cell's own input pin, which
# check_antennas leaves out (up to 4 on a limit of 200), so diodes go in at a
# 10% margin. In run 19 the 534 markers of the strict deck sat on the 55 pins
# that this check found after the ECO's reroute, and one more at 201. The
# return value of repair_antennas stays true on a round that inserts nothing,
# so the rounds stop on the diode count instead.
proc gcr_diode_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  set diodes_before [gcr_diode_count]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
  if {[gcr_diode_count] == $diodes_before} {
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
set_thread_count 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
gcr_read_scaled_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
