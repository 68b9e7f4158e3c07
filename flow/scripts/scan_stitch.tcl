# Scan stitching

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Trace a clock pin back through clock gates and repeaters to its port
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 64} {incr level} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [input_net $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Source of a D pin through repeaters, as {flop INST}, {port NAME} or nothing
proc data_source {flop} {
  set net [[$flop findITerm D] getNet]
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} { return [list flop $inst] }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return {} }
    set net [input_net $inst]
  }
  return {}
}

# Flops that a QN pin reaches through repeaters, and whether it reaches anything else
proc data_loads {flop} {
  set flops {}
  set other 0
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { set other 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$inst findITerm SI] ne "NULL"} {
        if {$pin eq "D"} { lappend flops $inst } elseif {$pin ne "SI" || $inst ne $flop} { set other 1 }
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      } else {
        set other 1
      }
    }
  }
  return [list $flops $other]
}

# Sort the flops into clock domains
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set root [clock_root $inst]
  if {$root ni $scan_clocks} { error "[$inst getName] is clocked from '$root', not from a scan clock" }
  dict set domain $inst $root
  lappend flops $inst
}

# Pair each synchronizer's first stage with its second stage
set second_of {}
set is_second {}
foreach flop $flops {
  lassign [data_source $flop] kind source
  if {$kind eq "flop"} {
    if {[dict get $domain $source] eq [dict get $domain $flop]} continue
  } elseif {$kind ne "port" || $source ni $async_ports} {
    continue
  }
  lassign [data_loads $flop] loads other
  if {[llength $loads] != 1 || $other} continue
  set second [lindex $loads 0]
  if {[dict get $domain $second] ne [dict get $domain $flop]} continue
  dict set second_of $flop $second
  dict set is_second $second 1
}
puts "Scan: [llength $flops] flops, [dict size $second_of] synchronizer pairs"

# Order a domain's flops by location in a serpentine of rows, keeping each synchronizer pair together
proc serpentine {members band} {
  global second_of is_second
  set entries {}
  foreach flop $members {
    if {[dict exists $is_second $flop]} continue
    set box [$flop getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [expr {($row % 2) ? -[$box xMin] : [$box xMin]}]
    lappend entries [list $row $x $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    set flop [lindex $entry 2]
    lappend ordered $flop
    if {[dict exists $second_of $flop]} { lappend ordered [dict get $second_of $flop] }
  }
  return $ordered
}

# Split the ordered flops into balanced chains without parting a pair
proc split_chains {ordered count} {
  global is_second
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {round(double($total) * ($chain + 1) / $count)}]
    if {$end < $total && [dict exists $is_second [lindex $ordered $end]]} { incr end }
    lappend chains [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set chains {}
foreach clock [lsort -unique $scan_clocks] {
  set members {}
  foreach flop $flops {
    if {[dict get $domain $flop] eq $clock} { lappend members $flop }
  }
  set indices [lsearch -all $scan_clocks $clock]
  foreach index $indices chain [split_chains [serpentine $members $band] [llength $indices]] {
    dict set chains $index $chain
  }
}

# Connect each chain from its scan_in port to its scan_out port, replacing the tie on the output
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return [list $bterm $net]
}

# Remove the tie and its buffers once they drive nothing
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} return
  set upstream [input_net $inst]
  odb::dbInst_destroy $inst
  if {$upstream ne "NULL"} { remove_dead $upstream }
}

set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [dict get $chains $index]
  if {![llength $chain]} { error "scan chain $index is empty" }
  lassign [port_net "scan_in\[$index\]"] in_port previous
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lassign [port_net "scan_out\[$index\]"] out_port tie_net
  $out_port disconnect
  $out_port connect $previous
  remove_dead $tie_net
  lappend lengths [llength $chain]
}
puts "Scan chains: [llength $lengths], lengths [join $lengths { }]"
