# SCAN CHAINS BY LOCATION
# Flops of each clock are ordered along a serpentine of 30 um bands, and clk's
# order is cut into eight chains of equal length. A synchronizer's first stage
# is followed by its own second stage, and no chain ends on a first stage.
#
# Flops behind a clock gate take their place in the serpentine like the
# others. Release 1.2.2 kept each gate's flops together, because its gated
# trees arrived up to 1.3 ns after the ungated one. Since release 1.3 each
# gate's registers are brought to the ungated mean arrival in the tree stage,
# and kept in groups the 156 gates' flops added 25% to the scan wire (run 35).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {30 * $dbu}]

proc gcr_clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set source [$iterm getNet]
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net $source
  }
  return ""
}

proc gcr_second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
      return $load
    }
  }
  error "first stage [$inst getName] drives no second stage"
}

# FLOPS BY CLOCK
set ::gcr_flops(clk) {}
set ::gcr_flops(hclk) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [gcr_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk hclk}} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend ::gcr_flops($root) [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

# SERPENTINE ORDER
# Second stages are taken out of the order and put back behind their first
# stage.
foreach clock {clk hclk} {
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $::gcr_flops($clock)]] {
    lindex $entry 2
  }]
  set followers [dict create]
  foreach inst $order {
    if {[string match *meta_q* [$inst getName]]} {
      dict set followers $inst [gcr_second_stage $inst]
    }
  }
  set seconds [dict create]
  foreach second [dict values $followers] {
    dict set seconds $second 1
  }
  set ordered($clock) {}
  foreach inst $order {
    if {[dict exists $seconds $inst]} {
      continue
    }
    lappend ordered($clock) $inst
    if {[dict exists $followers $inst]} {
      lappend ordered($clock) [dict get $followers $inst]
    }
  }
}

# CHAINS
# A cut that would end a chain on a first stage moves one flop later.
set chains {}
set total [llength $ordered(clk)]
set start 0
for {set index 0} {$index < 8} {incr index} {
  set end [expr {($index + 1) * $total / 8 - 1}]
  if {$index < 7 && [string match *meta_q* [[lindex $ordered(clk) $end] getName]]} {
    incr end
  }
  lappend chains [list clk [lrange $ordered(clk) $start $end]]
  set start [expr {$end + 1}]
}
lappend chains [list hclk $ordered(hclk)]

# STITCHING
# scan_out was tied low in the RTL. Its tie cell goes, and the last flop of
# the chain drives the port.
set scan_enable [[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm X]
set scan_enable_net [$scan_enable getNet]
set report [open $::env(WORK_HOME)/scan_chains.txt w]
puts $report "# chain index clock length first last"
set index 0
foreach chain $chains {
  lassign $chain clock members
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable_net
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous
  if {[string match *meta_q* [[lindex $members end] getName]]} {
    error "chain $index ends on a first stage"
  }
  puts $report "chain $index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  incr index
}
close $report
puts "Scan: [llength $ordered(clk)] clk flops in eight chains, [llength $ordered(hclk)] hclk flops in one"

# SCAN PORT BUFFERS
# The flow buffers the ports before the chains exist, so in the first build of
# run 22 eight scan ports met a flop directly. Each scan port gets a buffer
# beside its pin, and the detailed placement that follows legalizes it.
set port_master [[ord::get_db] findMaster sg13g2_buf_2]
set core_bottom [[$block getCoreArea] yMin]
for {set index 0} {$index < [llength $chains]} {incr index} {
  foreach {side input} {in 1 out 0} {
    set port [$block findBTerm "scan_$side\[$index\]"]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $port_master "scan_${side}_buffer_$index"]
    set inner_net [odb::dbNet_create $block "scan_${side}_inner_$index"]
    if {$input} {
      foreach iterm [$port_net getITerms] {
        $iterm connect $inner_net
      }
    } else {
      $port disconnect
      $port connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner_net
    set box [$port getBBox]
    $buffer setLocation [expr {[$box xMin] - [$port_master getWidth] / 2}] [expr {max([$box yMin], $core_bottom)}]
    $buffer setPlacementStatus PLACED
  }
}
