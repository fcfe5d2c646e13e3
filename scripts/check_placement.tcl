source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(GCR_FLOORPLAN)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc micron_box {box} {
  global dbu
  format "(%.2f %.2f %.2f %.2f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }]
}

# CONSTRAINTS BY MODE
# Each mode file is read as written, against the placed netlist, so that a name
# that matches nothing shows as an STA warning in its own read. The flow reads
# gcr_func.sdc without SIGNOFF_MODE and so leaves test_mode and scan_en free.
set constraints [file dirname $::env(GCR_SDC)]
foreach mode {func shift capture} {
  sta::clear_sta
  utl::redirectStringBegin
  set code [catch {read_sdc [file join $constraints gcr_$mode.sdc]} message]
  set sdc_log [utl::redirectStringEnd]
  if {$code} {
    fail "$mode: gcr_$mode.sdc does not read: $message"
    continue
  }
  set unmatched [regexp -all -inline -line {^.*WARNING STA-.*$} $sdc_log]
  foreach line $unmatched {
    fail "$mode: $line"
  }
  if {![llength $unmatched]} {
    puts "PASS  $mode: every name in the SDC matches"
  }

  # Scan inputs of flops that no chain reaches yet float and are counted apart.
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set setup_log [utl::redirectStringEnd]
  set unconstrained {}
  set floating_scan 0
  foreach line [split $setup_log "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    if {$inst ne "NULL" && [file tail $pin] in {SCD SCE}} {
      set iterm [$inst findITerm [file tail $pin]]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr floating_scan
        continue
      }
    }
    # check_setup also lists an endpoint that only a set_max_delay bounds.
    set objects [get_pins -quiet $pin]
    if {![llength $objects]} {
      set objects [get_ports -quiet $pin]
    }
    set bounded 0
    foreach end [find_timing_paths -to $objects -path_delay max] {
      if {![$end is_unconstrained]} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend unconstrained $pin
    }
  }
  foreach pin [lrange $unconstrained 0 19] {
    puts "      $mode: unconstrained $pin"
  }
  if {[llength $unconstrained]} {
    fail "$mode: [llength $unconstrained] unconstrained endpoints or unclocked registers"
  } else {
    puts "PASS  $mode: every endpoint constrained, $floating_scan scan inputs not stitched yet"
  }
}

# MACROS
# Every macro must be FIRM or LOCKED, lie on the manufacturing grid inside the
# core and outside the notch, and overlap no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
lassign $::gcr_notch_core notch_x0 notch_y0 notch_x1 notch_y1
set notch [odb::Rect]
$notch init [expr {round($notch_x0 * $dbu)}] [expr {round($notch_y0 * $dbu)}] \
  [expr {round($notch_x1 * $dbu)}] [expr {round($notch_y1 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_failures $failures
for {set index 0} {$index < [llength $macros]} {incr index} {
  set inst [lindex $macros $index]
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    fail "macro $name is $status"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at [micron_box $box] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name at [micron_box $box] leaves the core"
  }
  if {[$box xMax] > [$notch xMin] && [$box xMin] < [$notch xMax] &&
      [$box yMax] > [$notch yMin] && [$box yMin] < [$notch yMax]} {
    fail "macro $name at [micron_box $box] enters the notch"
  }
  foreach other [lrange $macros [expr {$index + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if {$failures == $macro_failures} {
  puts "PASS  [llength $macros] macros fixed, on grid, inside the L core and apart"
}

# CELLS
if {[catch {check_placement -verbose} message]} {
  fail "cell placement: $message"
} else {
  puts "PASS  cell placement legal"
}

# SUPPLIES
# Every power and ground pin must be on a supply net of its own kind.
set supply_failures 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
      incr supply_failures
      if {$supply_failures <= 20} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) has no $kind net"
      }
    }
  }
}
if {$supply_failures} {
  fail "$supply_failures supply pins unconnected"
} else {
  puts "PASS  every supply pin on its net"
}

# The grid must reach every instance on both nets.
foreach net {VDD VSS} {
  utl::redirectStringBegin
  catch {check_power_grid -net $net} message
  set grid_log [utl::redirectStringEnd]
  if {[string match "*All shapes on net $net are connected*" $grid_log]} {
    puts "PASS  $net grid connected"
  } else {
    puts $grid_log
    fail "$net grid is not connected: $message"
  }
}

if {$failures} {
  puts "placement check: $failures failures"
  exit 1
}
puts "placement check: clean"
