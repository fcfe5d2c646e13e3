# PROCEDURES OF THE FUNCTIONAL ECO
# Shared by the patch's rounds (route.tcl) and the reduced ECO revision's
# clock stage (clock_slew.tcl). Each script sources this after load.tcl.

# CONSTRAINTS
proc gcr_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(GCR_SDC)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  set ::block [ord::get_db_block]
}

# EXTRACTION
# The extractor runs on the written database in a process of its own, and the
# slow and fast copies scale its capacitance by 1.12 and 0.88 as sign-off does.
# This and the procedures below repeat parts of flow/eco.tcl, which stays as
# released: a change to it would run release 1.1's ECO stage again.
proc gcr_timing {odb} {
  set spef [file rootname $odb].spef
  set script [file rootname $odb]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash $script >@ stdout 2>@ stderr
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF$" $scaled}]} {
      error "ECO: the capacitance unit of $spef was not rescaled"
    }
    read_spef -corner $corner $scaled
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# NEW AND MOVED CELLS
# Cells unchanged since the start of a round are locked while the others are
# legalized. In the start database's cells that is all of them, since repairs
# never touch those.
proc gcr_snapshot {} {
  set ::before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}

proc gcr_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] &&
    [lrange [dict get $::before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

proc gcr_legalize {} {
  foreach inst [$::block getInsts] {
    if {[gcr_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $::before [$inst getName]] 2]
    }
  }
}

# ROUTING OF THE CHANGED NETS
# The nets listed, and every net on a cell that is new, moved or resized, lose
# their wires and are routed again.
proc gcr_route {round names} {
  set touched [dict create]
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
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
  puts "ECO: round $round routes [dict size $touched] nets again"
  set channel [open $::env(RESULTS_DIR)/5_4_eco_round${round}_nets.txt w]
  puts $channel [join [lsort [dict keys $touched]] \n]
  close $channel
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 45 -verbose 1
  set_thread_count 1

  set unrouted {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "ECO: round $round left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
  }
}
