# Clock hookup of the new cells

set leaf_cell BUFx12f_ASAP7_75t_L
set leaf_fanout 16

# Hang each new clock gate on the nearest net that already drives clock gates of the same clock
# A gate on a net that drives registers would add a stage to its branch, and with it about
# 40 ps of insertion delay over the other branches. Pad nets are left out, because each pad
# delays the one early branch that it was added for.
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $new_cells [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $gate_nets $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clk_pad_*_buffer [[$driver getInst] getName]]} continue
  dict set gate_nets $net [list [clock_port gate [$inst getName]] [centre [$driver getInst]]]
}
set new_gates {}
foreach entry $clock_pins {
  lassign $entry cell pin kind source
  set inst [db_inst $cell]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {$kind ne "port"} { error "new clock gate $cell is clocked from another gate" }
  set best ""
  dict for {net entry} $gate_nets {
    lassign $entry port place
    if {$port ne $source} continue
    set spacing [distance $place [centre $inst]]
    if {$best eq "" || $spacing < [lindex $best 0]} { set best [list $spacing $net] }
  }
  if {$best eq ""} { error "no clock-gate net of $source for $cell" }
  [$inst findITerm $pin] connect [lindex $best 1]
  dict set touched_nets [[lindex $best 1] getName] 1
  [[$inst findITerm GCLK] getNet] setSigType CLOCK
  lappend new_gates $inst
  puts "Clock: new gate $cell hung on [[lindex $best 1] getName], [format %.1f [expr {[lindex $best 0] / 1000.0}]] um from its driver"
}

# Group the new flops by clock gate, or by clock port for free flops
set by_source {}
foreach entry $clock_pins {
  lassign $entry cell pin kind source
  set inst [db_inst $cell]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  dict lappend by_source [list $kind $source] [list [$inst findITerm $pin] {*}[centre $inst]]
}

# Give the flops of each gate leaf buffers of their own on the gate, or on its copy nearest to them
set leaf_count 0
dict for {key loads} $by_source {
  lassign $key kind source
  if {$kind eq "gate"} {
    set copies [list [db_inst $source]]
    foreach inst [$block getInsts] {
      if {[string match "${source}_band*" [$inst getName]]} { lappend copies $inst }
    }
    set index 0
    foreach group [split_loads $loads $leaf_fanout] {
      lassign [group_centre $group] x y
      set best ""
      foreach copy $copies {
        set spacing [distance [centre $copy] [list $x $y]]
        if {$best eq "" || $spacing < [lindex $best 0]} { set best [list $spacing $copy] }
      }
      set gated [[[lindex $best 1] findITerm GCLK] getNet]
      set name [$gated getName]_eco_leaf_$index
      while {[$block findNet $name] ne "NULL"} { set name [$gated getName]_eco_leaf_[incr index] }
      set output [clock_net $name]
      set buffer [clock_buffer ${name}_buffer $leaf_cell $x $y $gated $output]
      move_loads $group $output
      dict set new_cells [$buffer getName] 1
      dict set touched_nets [$gated getName] 1
      dict set touched_nets $name 1
      incr index
      incr leaf_count
      puts "Clock: [llength $group] flops on $name from [[lindex $best 1] getName]"
    }
  } else {
    # Free flops go to the nearest leaf of their clock's free branches
    set leaves {}
    foreach inst [$block getInsts] {
      if {[regexp "^${source}_free_\[0-9\]+_leaf_buffer_\[0-9\]+\$" [$inst getName]]} {
        lappend leaves [list [[$inst findITerm Y] getNet] [centre $inst]]
      }
    }
    if {![llength $leaves]} { error "no free leaf of $source" }
    foreach load $loads {
      set best ""
      foreach leaf $leaves {
        set spacing [distance [lindex $leaf 1] [lrange $load 1 2]]
        if {$best eq "" || $spacing < [lindex $best 0]} { set best [list $spacing [lindex $leaf 0]] }
      }
      [lindex $load 0] connect [lindex $best 1]
      dict set touched_nets [[lindex $best 1] getName] 1
    }
    puts "Clock: [llength $loads] free flops on leaves of $source"
  }
}

# Size each new gate for its leaves as the tree builder does
foreach gate $new_gates {
  set leaves 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr leaves }
  }
  $gate swapMaster [find_master [expr {$leaves <= 2 ? "ICGx4_ASAP7_75t_L" : "ICGx8DC_ASAP7_75t_L"}]]
  puts "Clock: [$gate getName] drives $leaves leaves as [[$gate getMaster] getName]"
}

# Stop on a new flop or gate left without a clock
foreach name [dict keys $new_cells] {
  set iterm [[db_inst $name] findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { error "$name has no clock" }
}
puts "Clock: $leaf_count leaf buffers added"
