# ROUNDS
# Each round runs in an openroad process of its own, as the release's timing
# ECO does, and starts from the database that the one before it wrote.
set eco_round $::env(ECO_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. antenna_margin.tcl]
source [file join [file dirname [info script]] procs.tcl]
load_design [lindex {- 5_4_eco_start.odb 5_4_eco_round1.odb 5_4_eco_round2.odb} $eco_round] 5_route.sdc
set_thread_count 1

gcr_constraints

# ROUND 1: THE PATCH
# The edits that patch.py wrote are made inside an incremental global route,
# so that the new nets get guides and the nets that lost loads get new ones.
if {$eco_round == 1} {
  gcr_snapshot
  remove_fillers
  global_route -start_incremental
  source $::env(RESULTS_DIR)/5_4_eco_patch.tcl
  gcr_legalize
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  set channel [open $::env(RESULTS_DIR)/5_4_eco_patch_nets.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  gcr_route 1 $names
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round1.odb
  exit
}

# ROUND 2: TIMING OF THE NEW LOGIC
# Repairs are held to the new cells: every cell of the start database is
# dont_touch, so no start cell is moved, resized or removed. repair_design is
# left out, because it stops on the first start net that it cannot buffer
# (RSZ-3006) instead of passing over it.
if {$eco_round == 2} {
  gcr_timing $::env(RESULTS_DIR)/5_4_eco_round1.odb
  gcr_snapshot
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells $::env(ECO_PREFIX)_*]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.1 -max_passes 200
  # The new cells go down in size wherever their paths keep the setup
  # margin, since gcr-base-eco's utilization stands within 0.02 points of the
  # floorplan check's 52% (run 32).
  repair_timing -recover_power 100 -setup_margin 0.1
  # Hold is repaired without a margin. With the release's 20 ps, run 30
  # reached a start path at +0.020 ns whose loads are dont_touch, and the
  # buffer insertion stopped the round (RSZ-3009).
  repair_timing -hold -hold_margin 0.0 -setup_margin 0.0
  # The flags are stored in the database, and the reduced revision's repairs
  # must be free to size and buffer.
  unset_dont_touch [get_cells *]
  gcr_legalize
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  gcr_route 2 {}
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round2.odb
  exit
}

# ROUND 3: DRIVERS, ANTENNAS AND FILL
# Round 1's extraction showed new cells driving up to 1.0 ns of slew against
# the 0.85 ns limit, which repair_timing does not mend. On the extraction of
# round 2's wires, each new cell that drives a pin within 1% of its slew or
# capacitance limit goes one size up, or gets a buffer where it has none, and
# a start net in that state gives its new pins to a buffer. Diodes then go in
# at the release's 10% margin on the routed wires, and their nets are routed
# again before the fill.
proc gcr_size_new_drivers {} {
  set report $::env(RESULTS_DIR)/5_4_eco_round3_violators.txt
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -max_count 2000 -digits 5
  sta::redirect_file_end
  set drivers [dict create]
  set start_nets [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)/([^/\s]+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line \
          all inst_name term_name limit slack]} {
      continue
    }
    if {$slack >= 0.01 * $limit} {
      continue
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    set driver [[$inst findITerm $term_name] getNet]
    set driver [$driver getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {![string match "$::env(ECO_PREFIX)_*" [[$driver getInst] getName]]} {
      dict set start_nets [[$driver getNet] getName] [$driver getNet]
      continue
    }
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  close $channel
  set index 0

  # A start cell is neither sized nor moved. Where the new pins that the patch
  # hung on its net take it near a limit, a buffer at their mean takes them.
  dict for {name net} $start_nets {
    set moved {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match "$::env(ECO_PREFIX)_*" [[$iterm getInst] getName]]} {
        lappend moved $iterm
      }
    }
    if {$moved eq {}} {
      puts "ECO: start net $name is near a limit and holds no new pin"
      continue
    }
    while {[$::block findInst "$::env(ECO_PREFIX)_buffer_$index"] ne "NULL" ||
           [$::block findNet "$::env(ECO_PREFIX)_buffer_net_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] "$::env(ECO_PREFIX)_buffer_$index"]
    set buffered [odb::dbNet_create $::block "$::env(ECO_PREFIX)_buffer_net_$index"]
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    puts "ECO: start net $name: [llength $moved] new pins moved to a buffer at their mean"
  }
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set bigger "NULL"
    if {[regexp {^(.*)_([0-9]+)$} [$master getName] all family size]} {
      foreach larger {2 4 8 16} {
        set bigger [[ord::get_db] findMaster ${family}_$larger]
        if {$larger > $size && $bigger ne "NULL"} {
          break
        }
        set bigger "NULL"
      }
    }
    if {$bigger ne "NULL"} {
      $inst swapMaster $bigger
      puts "ECO: $name sized from [$master getName] to [$bigger getName]"
      continue
    }

    # No larger size, so a buffer beside the driver takes its loads.
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    while {[$::block findInst "$::env(ECO_PREFIX)_buffer_$index"] ne "NULL" ||
           [$::block findNet "$::env(ECO_PREFIX)_buffer_net_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] "$::env(ECO_PREFIX)_buffer_$index"]
    set buffered [odb::dbNet_create $::block "$::env(ECO_PREFIX)_buffer_net_$index"]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    lassign [$output getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO: [$net getName] buffered beside $name"
  }
}

gcr_timing $::env(RESULTS_DIR)/5_4_eco_round2.odb
gcr_snapshot
global_route -start_incremental
gcr_size_new_drivers
gcr_repair_antennas 10 sg13g2_antennanp -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) -diode_only -allow_congestion
gcr_legalize
global_route -end_incremental -allow_congestion -congestion_iterations 5
gcr_route 3 {}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
gcr_check_antennas 10 $::env(REPORTS_DIR)/5_4_eco_antennas_margin.log
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
gcr_timing $::env(RESULTS_DIR)/5_route.odb
