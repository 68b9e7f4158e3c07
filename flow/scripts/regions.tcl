# Region densities

# Return the four regions as name and box in DBU, from the macros and their halos
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [macro_slot $inst] bank
    set box [$inst getBBox]
    set halo [$inst getTransformedHalo]
    set edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    if {[dict exists $columns $bank]} {
      lassign [dict get $columns $bank] a b c d
      set edges [list [expr {min($a, [lindex $edges 0])}] [expr {min($b, [lindex $edges 1])}] \
        [expr {max($c, [lindex $edges 2])}] [expr {max($d, [lindex $edges 3])}]]
    }
    dict set columns $bank $edges
  }
  lassign [dict get $columns 0] w0 s0 e0 n0
  lassign [dict get $columns 1] w1 s1 e1 n1
  set top [expr {min(max($n0, $n1), [$core yMax])}]
  set west [list [$core xMin] [$core yMin] $e0 $top]
  set east [list $w1 [$core yMin] [$core xMax] $top]
  set channel [list $e0 [$core yMin] $w1 $top]
  set north [list [$core xMin] $top [$core xMax] [$core yMax]]
  return [list "bank 0 column" $west "lane channel" $channel "bank 1 column" $east "north strip" $north]
}

# Print utilization and each region's density, counting fixed cells where they stand and the others by unit
proc report_regions {file} {
  global channel_cells region_tolerance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set regions [floorplan_regions]
  set demand {}
  set placed {}
  dict for {name box} $regions {
    dict set demand $name 0.0
    dict set placed $name 0.0
  }
  set total 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set total [expr {$total + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set at ""
    dict for {name edges} $regions {
      lassign $edges a b c d
      if {$x >= $a && $x < $c && $y >= $b && $y < $d} { set at $name; break }
    }
    if {[$inst isFixed] || [$master isBlock]} {
      set owner $at
    } else {
      set owner "north strip"
      foreach pattern $channel_cells {
        if {[string match $pattern [$inst getName]]} { set owner "lane channel"; break }
      }
      if {![$inst isPlaced]} { incr unplaced }
    }
    if {$owner ne ""} { dict set demand $owner [expr {[dict get $demand $owner] + $area}] }
    if {$at ne "" && ([$inst isPlaced] || [$inst isFixed])} { dict set placed $at [expr {[dict get $placed $at] + $area}] }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set utilization [expr {$total / $core_area}]
  set lines {}
  lappend lines [format "Core %.3f x %.3f um, %.1f um2; cells, taps and macros %.1f um2; utilization %.2f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area $total [expr {100 * $utilization}]]
  lappend lines [format "%-14s %18s %10s %9s %9s %9s" region "size um" "area um2" "by unit" "vs block" placed]
  dict for {name edges} $regions {
    lassign $edges a b c d
    set area [expr {($c - $a) * double($d - $b) / $dbu / $dbu}]
    set start [expr {[dict get $demand $name] / $area}]
    set now [expr {$unplaced ? "-" : [format "%.2f%%" [expr {100 * [dict get $placed $name] / $area}]]}]
    lappend lines [format "%-14s %8.3f x %7.3f %10.1f %8.2f%% %+8.2f %9s" $name [expr {($c - $a) / double($dbu)}] \
      [expr {($d - $b) / double($dbu)}] $area [expr {100 * $start}] [expr {100 * ($start - $utilization)}] $now]
    if {abs($start - $utilization) > $region_tolerance} {
      lappend lines "  $name is more than [expr {round(100 * $region_tolerance)}] points from the block"
    }
  }
  puts [join $lines \n]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
}
