# Clock tree procedures

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

proc clock_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Place a repeater centred on x y (DBU) between two nets
proc clock_buffer {name cell x y input output} {
  set master [find_master $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { error "instance $name exists already" }
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_centre {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Band of a y position, counting the north strip as the band above the last
proc band_of {y} {
  global band_floor bands column_top
  if {$y >= $column_top} { return $bands }
  set found 0
  dict for {band floor} $band_floor {
    if {$y >= $floor} { set found [expr {max($found, $band)}] }
  }
  return $found
}

proc nearest_tap {x y} {
  global taps
  set best 0
  set best_distance ""
  set index 0
  foreach tap $taps {
    set distance [expr {abs($x - [lindex $tap 0]) + abs($y - [lindex $tap 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc one_group {x y} {
  return 0
}

# Move a point into the core and out of any macro column, toward the core centre
proc entry_point {x y} {
  global core_x0 core_y0 core_x1 core_y1 centre_x macros dbu
  set margin [expr {round(1.0 * $dbu)}]
  set x [expr {min(max($x, $core_x0 + $margin), $core_x1 - $margin)}]
  set y [expr {min(max($y, $core_y0 + $margin), $core_y1 - $margin)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getTransformedHalo]
    set west [expr {[$box xMin] - [$halo xMin]}]
    set east [expr {[$box xMax] + [$halo xMax]}]
    set south [expr {[$box yMin] - [$halo yMin]}]
    set north [expr {[$box yMax] + [$halo yMax]}]
    if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
      set x [expr {$x < $centre_x ? $east + $margin : $west - $margin}]
    }
  }
  return [list $x $y]
}

proc move_loads {loads net} {
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
}

# Drive loads from a net through repeaters at the centres of groups of at most size
proc drive_groups {net loads size cell prefix} {
  set count 0
  foreach group [split_loads $loads $size] {
    set output [clock_net ${prefix}_$count]
    clock_buffer ${prefix}_buffer_$count $cell {*}[group_centre $group] $net $output
    move_loads $group $output
    incr count
  }
  return $count
}

# Give a gated or free net leaf buffers, each near the registers it drives
proc leaf_buffers {net} {
  global leaf_cell leaf_fanout
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[centre [$iterm getInst]]] }
  }
  return [drive_groups $net $loads $leaf_fanout $leaf_cell [$net getName]_leaf]
}

# Split a clock gate whose registers span bands into one copy per band, and return the copies
proc split_gate {gate} {
  global clone_span
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  set low ""
  set high ""
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    dict lappend groups [band_of $y] [list $iterm $x $y]
    if {$low eq "" || $y < $low} { set low $y }
    if {$high eq "" || $y > $high} { set high $y }
  }
  if {[dict size $groups] < 2 || $high - $low < $clone_span} { return [list $gate] }

  # Keep the original gate for its largest band
  set kept ""
  dict for {band group} $groups {
    if {$kept eq "" || [llength $group] > [llength [dict get $groups $kept]]} { set kept $band }
  }
  set copies {}
  dict for {band group} $groups {
    if {$band == $kept} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_band$band]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set output [clock_net [$gated getName]_band$band]
      [$copy findITerm GCLK] connect $output
      move_loads $group $output
    }
    lassign [group_centre $group] x y
    set master [$copy getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  return $copies
}

# Make every clock gate of a clock a branch, with leaf buffers and a drive to match
proc build_gates {clock_net clock} {
  global branches
  set gates {}
  foreach iterm [$clock_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gates [$iterm getInst] }
  }
  set count 0
  foreach gate $gates {
    foreach copy [split_gate $gate] {
      set leaves [leaf_buffers [[$copy findITerm GCLK] getNet]]
      $copy swapMaster [find_master [expr {$leaves <= 2 ? "ICGx4_ASAP7_75t_L" : "ICGx8DC_ASAP7_75t_L"}]]
      lappend branches [list [$copy findITerm CLK] $clock gate]
      incr count
    }
  }
  puts "$clock: [llength $gates] clock gates, [expr {$count - [llength $gates]}] copies added for registers in other bands"
}

# Make branches of the free registers of a clock, grouped by a proc of x and y
proc build_free {clock_net clock grouping} {
  global branches branch_cell
  set groups {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(ICG|BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [centre [$iterm getInst]] x y
    dict lappend groups [$grouping $x $y] [list $iterm $x $y]
  }
  dict for {key group} $groups {
    set output [clock_net ${clock}_free_$key]
    set buffer [clock_buffer ${clock}_free_${key}_buffer $branch_cell {*}[group_centre $group] $clock_net $output]
    move_loads $group $output
    leaf_buffers $output
    lappend branches [list [$buffer findITerm A] $clock free]
  }
}

# Clock pins of registers and macros below a net, through repeaters and clock gates
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} { return $sinks }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Names of the clock pins below the cell that a branch starts at
proc branch_sinks {iterm} {
  set inst [$iterm getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [lmap sink [clock_sinks [[$inst findITerm $output] getNet]] { pin_name $sink }]
}

proc branch_macro {iterm} {
  return [[lindex [clock_sinks [[[$iterm getInst] findITerm Y] getNet]] 0] getInst]
}

# Earliest and latest late arrival (ps) over a list of pin names
proc arrival_range {names} {
  set latest ""
  set earliest ""
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} { error "no clock arrival at $name" }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  return [list $earliest $latest]
}

proc mean_arrival {names} {
  set times [lmap name $names { get_property [get_pins $name] arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock pins of the registers that feed a macro's inputs or capture its outputs
proc macro_partners {macro} {
  set inputs {}
  set outputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {rclk wclk}} continue
    if {[$iterm isInputSignal]} { lappend inputs [get_pins [pin_name $iterm]] }
    if {[$iterm isOutputSignal]} { lappend outputs [get_pins [pin_name $iterm]] }
  }
  set partners {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst findITerm SI] ne "NULL"} { dict set partners [pin_name [$inst findITerm CLK]] 1 }
  }
  return [dict keys $partners]
}

# Put a pad buffer in front of a clock pin
proc delay_before {iterm cell name} {
  set output [clock_net $name]
  clock_buffer ${name}_buffer $cell {*}[centre [$iterm getInst]] [$iterm getNet] $output
  $iterm disconnect
  $iterm connect $output
}

# Least deficit of the branches at or below a clock pin
proc least_deficit {iterm} {
  global deficits
  if {[dict exists $deficits $iterm]} { return [dict get $deficits $iterm] }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
  set least ""
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set deficit [least_deficit $load]
    if {$least eq "" || $deficit < $least} { set least $deficit }
  }
  if {$least eq ""} { return 0 }
  return $least
}

# Pad twigs whose branches all end early, and single branches, and return the number of pads
proc pad_tree {net} {
  global pad_cell pad_delay pad_count pad_level branch_kind
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $branch_kind $iterm]} {
      set level branch
    } elseif {[string match *_twig_*_buffer [$inst getName]]} {
      set level twig
    } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr added [pad_tree [[$inst findITerm Y] getNet]]
      continue
    } else {
      continue
    }
    set deficit [least_deficit $iterm]

    # Let pads overshoot a single branch by up to a quarter of a pad, but never a whole twig
    if {$level eq "branch"} {
      set count [expr {max(0, int(floor($deficit / [dict get $pad_delay branch] + 0.25)))}]
    } else {
      set count [expr {max(0, int(floor($deficit / [dict get $pad_delay twig])))}]
    }
    if {!$count && $level eq "twig"} {
      incr added [pad_tree [[$inst findITerm Y] getNet]]
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      delay_before $iterm [dict get $pad_cell $level] clk_pad_$pad_count
      dict set pad_level clk_pad_${pad_count}_buffer $level
      incr pad_count
      incr added
    }
  }
  return $added
}

# Average delay of the pads at each level, for the next round
proc measure_pads {} {
  global pad_level pad_delay
  set sums {}
  dict for {name level} $pad_level {
    set input [get_property [get_pins $name/A] arrival_max_rise]
    set output [get_property [get_pins $name/Y] arrival_max_rise]
    dict lappend sums $level [expr {$output - $input}]
  }
  dict for {level delays} $sums {
    dict set pad_delay $level [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}

# Pad early branches, at SS, until each ends within a pad of its target
proc balance {rounds} {
  global branches partners deficits clk_net hclk_net pad_delay targets
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    measure_pads
    set ends {}
    set latest {}
    foreach branch $branches {
      lassign $branch iterm clock kind
      lassign [arrival_range [branch_sinks $iterm]] early late
      dict set ends $iterm $late
      if {$kind ne "macro" && (![dict exists $latest $clock] || $late > [dict get $latest $clock])} { dict set latest $clock $late }
    }

    # Aim at the latest branch before any pad, and a macro at the mean of its partners
    if {![llength $targets]} { set targets $latest }
    set deficits {}
    set worst 0
    foreach branch $branches {
      lassign $branch iterm clock kind
      if {$kind eq "macro"} {
        set target [mean_arrival [dict get $partners [branch_macro $iterm]]]
      } else {
        set target [dict get $targets $clock]
      }
      set deficit [expr {$target - [dict get $ends $iterm]}]
      dict set deficits $iterm $deficit
      set worst [expr {max($worst, $deficit)}]
    }
    set added [expr {[pad_tree $clk_net] + [pad_tree $hclk_net]}]
    puts [format "Balance round %d: latest clk %.1f ps, hclk %.1f ps, largest deficit %.1f ps, pads of %.1f ps at twigs and %.1f ps at branches, %d added" \
      $round [dict get $latest clk] [dict get $latest hclk] $worst [dict get $pad_delay twig] [dict get $pad_delay branch] $added]
    if {!$added} return
  }
  error "the clock tree is still unbalanced after $rounds rounds"
}

# Count cells, area and SLVT cells, taps and macros aside
proc cell_summary {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr count
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return [list $count $area $slvt]
}

# Worst slack of a path group at a corner, or "-" where it has no path
proc group_slack {group corner delay} {
  set paths [find_timing_paths -path_group $group -path_delay $delay -sort_by_slack -group_path_count 1 -scenes $corner]
  if {![llength $paths]} { return - }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Worst hold slack at the macro inputs at a corner
proc macro_hold {corner} {
  global macro_inputs
  set paths [find_timing_paths -to $macro_inputs -path_delay min -sort_by_slack -group_path_count 1 -scenes $corner]
  if {![llength $paths]} { return - }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc report_slack {title file} {
  global path_groups
  set lines [list $title [format "%-10s %10s %10s %10s %10s" group "setup ss" "setup ff" "hold ss" "hold ff"]]
  foreach group $path_groups {
    lappend lines [format "%-10s %10s %10s %10s %10s" $group [group_slack $group ss max] [group_slack $group ff max] \
      [group_slack $group ss min] [group_slack $group ff min]]
  }
  lappend lines [format "%-10s %10s %10s %10s %10s" "to macros" - - [macro_hold ss] [macro_hold ff]]
  puts [join $lines \n]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
}
