# Scan stitching of the new flops

source eco/chains.tcl

# Port of the clock that a clock directive names, through clock gates and repeaters
proc clock_port {kind source} {
  global clock_pins
  if {$kind eq "port"} { return $source }
  foreach entry $clock_pins {
    lassign $entry cell pin gate_kind gate_source
    if {$cell eq $source} { return [clock_port $gate_kind $gate_source] }
  }
  set net [[db_iterm $source CLK] getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "cannot trace the clock of $source to a port"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sort the new flops by the port of their clock, and within it by their clock gate
set domain_flops {}
set flop_source {}
foreach entry $clock_pins {
  lassign $entry cell pin kind source
  set inst [db_inst $cell]
  if {[$inst findITerm SI] eq "NULL"} continue
  dict lappend domain_flops [clock_port $kind $source] $inst
  dict set flop_source $inst $source
}

# Nearest of a list of flops to a point, as its index
proc nearest_flop {flops here} {
  set nearest 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    if {[distance [centre [lindex $flops $k]] $here] < [distance [centre [lindex $flops $nearest]] $here]} {
      set nearest $k
    }
  }
  return $nearest
}

# Share each clock's new flops among the chains of that clock so that their lengths stay within
# one of each other, and append each chain's share in nearest-neighbour order from its last flop,
# one clock gate's flops after another
# Keeping each gate's flops together leaves few scan hops between two gated branches, whose clock
# skew makes such a hop the one nearest to a hold miss.
set lengths_before [lmap index [lsort -integer [lsearch -all $scan_clocks *]] { chain_length $index }]
dict for {clock flops} $domain_flops {
  set indices [lsearch -all -exact $scan_clocks $clock]
  if {![llength $indices]} { error "no scan chain of clock $clock" }

  # Fill the shortest chains first, one flop at a time
  set share {}
  set length {}
  foreach index $indices {
    dict set share $index 0
    dict set length $index [lindex $lengths_before $index]
  }
  for {set k 0} {$k < [llength $flops]} {incr k} {
    set shortest [lindex $indices 0]
    foreach index $indices {
      if {[dict get $length $index] < [dict get $length $shortest]} { set shortest $index }
    }
    dict incr share $shortest
    dict incr length $shortest
  }

  # Take each chain's share from the flops nearest its end
  set remaining $flops
  foreach index $indices {
    set count [dict get $share $index]
    if {$count == 0} continue
    lassign [chain_end $index] last last_net toward
    set ordered {}
    set here [centre $last]
    while {[llength $ordered] < $count} {
      set source [dict get $flop_source [lindex $remaining [nearest_flop $remaining $here]]]
      set group {}
      foreach flop $remaining {
        if {[dict get $flop_source $flop] eq $source} { lappend group $flop }
      }
      while {[llength $group] && [llength $ordered] < $count} {
        set nearest [nearest_flop $group $here]
        set flop [lindex $group $nearest]
        set group [lreplace $group $nearest $nearest]
        set remaining [lsearch -all -inline -not -exact $remaining $flop]
        lappend ordered $flop
        set here [centre $flop]
      }
    }

    # Stitch them behind the last flop, and move the path to the scan output behind the new last flop
    set previous $last_net
    dict set touched_nets [$last_net getName] 1
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      dict set touched_nets [$previous getName] 1
    }
    lassign $toward kind object
    $object disconnect
    $object connect $previous
    puts "Scan: [llength $ordered] $clock flops appended to chain $index after [$last getName]"
  }
  if {[llength $remaining]} { error "[llength $remaining] $clock flops left unstitched" }
}
set lengths [lmap index [lsort -integer [lsearch -all $scan_clocks *]] { chain_length $index }]
puts "Scan chains before: [join $lengths_before { }]"
puts "Scan chains after:  [join $lengths { }]"

# Connect each new scan enable to the nearest leaf of the scan-enable tree that has room
set enable_cap [expr {$scan_enable_leaf_fanout + 8}]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^scan_en_0_[0-9]+_buffer$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  lappend leaves [list $net [centre $inst] $loads]
}
if {![llength $leaves]} { error "no scan-enable leaf buffers found" }
set connected 0
foreach entry $enable_pins {
  lassign $entry cell pin
  set iterm [db_iterm $cell $pin]
  set here [centre [$iterm getInst]]
  set best ""
  set index 0
  foreach leaf $leaves {
    lassign $leaf net place loads
    if {$loads < $enable_cap && ($best eq "" || [distance $place $here] < [lindex $best 0])} {
      set best [list [distance $place $here] $index]
    }
    incr index
  }
  if {$best eq ""} { error "every scan-enable leaf has $enable_cap loads" }
  set index [lindex $best 1]
  lassign [lindex $leaves $index] net place loads
  if {[$iterm getNet] ne "NULL"} {
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
  lset leaves $index 2 [expr {$loads + 1}]
  incr connected
}
puts "Scan enable: $connected new pins on [llength $leaves] leaves, at most $enable_cap loads a leaf"
