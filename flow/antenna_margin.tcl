# ANTENNA REPAIR WITH A MARGIN
# repair_antennas -ratio_margin lowers only the partial ratio limits. The kit
# gives its metal layers a cumulative limit alone (200), so the margin never
# reached a metal wire: on the flow's gcd example, a margin of 90 found no
# net although Metal2 cumulative ratios of up to 59 stood against a lowered
# limit of 20, and a margin of 99 found 71 nets, all on via ratios. The kit's
# deck also counts the Metal1 of the cell's own input pin, which
# check_antennas leaves out, and run 23's strict deck found two gates at 200.25
# and 200.33. The repair therefore runs with each cumulative limit lowered by
# the margin, and the limits are put back before anything else reads them.
# Lowers every cumulative limit by margin percent and returns the rules with
# their limits, for gcr_restore_car.
proc gcr_lower_car {margin} {
  set saved {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set limit [$rule getCAR]
    if {$limit > 0} {
      lappend saved $rule $limit
      $rule setCAR [expr {$limit * (100.0 - $margin) / 100.0}]
    }
  }
  if {$saved eq {}} {
    error "ANTENNA: no layer has a cumulative antenna limit to lower"
  }
  return $saved
}

proc gcr_restore_car {saved} {
  foreach {rule limit} $saved {
    $rule setCAR $limit
  }
}

proc gcr_repair_antennas {margin args} {
  set saved [gcr_lower_car $margin]
  set status [catch {repair_antennas {*}$args -ratio_margin $margin} result options]
  gcr_restore_car $saved
  puts "ANTENNA: repaired with cumulative limits lowered by $margin% on [expr {[llength $saved] / 2}] layers"
  return -options $options $result
}

# The nets that are still within the margin of a limit after the last route.
# They are reported, not repaired: the strict deck judges them.
proc gcr_check_antennas {margin report} {
  set saved [gcr_lower_car $margin]
  set status [catch {check_antennas -report_file $report} result options]
  gcr_restore_car $saved
  if {$status == 0} {
    puts "ANTENNA: $result nets within $margin% of a limit after the last route, listed in $report"
  }
  return -options $options $result
}
