# Cone copy

set edits_file $build/patch/edits.tsv
if {![file exists $edits_file]} { error "no edit list at $edits_file" }
set in [open $edits_file]
set lines [split [read $in] \n]
close $in

proc db_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  return $inst
}

proc db_iterm {cell pin} {
  set iterm [[db_inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $cell/$pin" }
  return $iterm
}

# Apply the edit list in its order: nets, cells and their pins, then the rewired endpoints
set counts {net 0 cell 0 connect 0 reconnect 0 remove 0 enable 0 clock 0}
set enable_pins {}
set clock_pins {}
set removed_flops {}
foreach line $lines {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  set action [lindex $fields 0]
  if {![dict exists $counts $action]} { error "unknown edit '$line'" }
  dict incr counts $action
  switch $action {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
      odb::dbNet_create $block $name
      dict set touched_nets $name 1
    }
    cell {
      lassign [lrange $fields 1 end] name master_name x y
      set master [find_master $master_name]
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} { error "cell $name exists already" }
      $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      dict set new_cells $name 1
    }
    connect {
      lassign [lrange $fields 1 end] cell pin net_name
      set net [db_net $net_name]
      [db_iterm $cell $pin] connect $net
      dict set touched_nets $net_name 1
    }
    reconnect {
      lassign [lrange $fields 1 end] cell pin net_name
      set iterm [db_iterm $cell $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched_nets [$old getName] 1
        lappend sweep_nets [$old getName]
      }
      $iterm connect [db_net $net_name]
      dict set touched_nets $net_name 1
    }
    remove {
      lappend removed_flops [db_inst [lindex $fields 1]]
    }
    enable {
      lappend enable_pins [lrange $fields 1 2]
    }
    clock {
      lappend clock_pins [lrange $fields 1 4]
    }
  }
}
puts "Cones: [dict get $counts cell] cells and [dict get $counts net] nets created, [dict get $counts connect] pins connected, [dict get $counts reconnect] endpoints rewired"

# Take removed registers out of their chains, joining each flop's scan input to what its output fed on the chain
foreach flop $removed_flops {
  set si_net [[$flop findITerm SI] getNet]
  set qn_net [[$flop findITerm QN] getNet]
  foreach iterm [$qn_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $si_net
    }
  }
  foreach bterm [$qn_net getBTerms] {
    $bterm disconnect
    $bterm connect $si_net
  }
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched_nets [$net getName] 1
    lappend sweep_nets [$net getName]
  }
  dict set removed_cells [$flop getName] 1
  odb::dbInst_destroy $flop
}

# Remove gates that drive nothing, following each removal back to its inputs
set swept 0
while {[llength $sweep_nets]} {
  set net [$block findNet [lindex $sweep_nets end]]
  set sweep_nets [lrange $sweep_nets 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set loaded 1 }
  }
  if {$loaded} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
  set outputs_loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { set outputs_loaded 1 }
    }
    if {[llength [[$iterm getNet] getBTerms]]} { set outputs_loaded 1 }
  }
  if {$outputs_loaded} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { lappend outputs $pin_net } else { lappend inputs [$pin_net getName] }
  }
  dict set removed_cells [$inst getName] 1
  odb::dbInst_destroy $inst
  incr swept
  foreach output $outputs {
    dict unset touched_nets [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set touched_nets $input 1
    lappend sweep_nets $input
  }
}
puts "Cones: [llength $removed_flops] registers and $swept gates that drove nothing removed"

# Swap each new flop for the scan flop of the same drive, its scan input looped to its own output until stitching
# The scan enable is left open here and joins the scan-enable tree in the scan step.
set swapped 0
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      error "new flop $name ([[$inst getMaster] getName]) has no scan twin"
    }
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  if {![dict exists $nets QN]} {
    set net [odb::dbNet_create $block "${name}_qn"]
    dict set nets QN $net
    dict set touched_nets "${name}_qn" 1
  }
  set location [$inst getLocation]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [find_master $twin] $name]
  odb::dbInst_destroy $inst
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SI] connect [dict get $nets QN]
  lappend enable_pins [list $name SE]
  incr swapped
}
puts "Cones: $swapped new flops swapped to scan flops"

