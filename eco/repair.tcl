# Timing repair of the patched database

source [file join flow scripts common.tcl]
set start [clock seconds]

# Load the routed patch
read_db $db_dir/5_route.odb
set block [ord::get_db_block]

# Keep the database as it is when the patch added nothing
set added 0
set in [open $reports/eco_cells.txt]
foreach line [split [read $in] \n] {
  if {[string match added* $line]} { incr added }
}
close $in
if {!$added} {
  puts "Repair: the patch added no cell, nothing to repair"
  write_db $db_dir/6_eco.odb
  exit
}

read_timing
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record every cell and its master
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Track the netlist changes for incremental routing
global_route -start_incremental

# Annotate the extracted wires at each corner, and read the constraints again so that the
# port budgets count from the extracted mean arrival
if {![file exists $db_dir/5_route.spef]} { error "no parasitics at $db_dir/5_route.spef" }
foreach corner {ss ff} { read_spef -corner $corner $db_dir/5_route.spef }
read_constraints
foreach corner {ss ff} { read_spef -corner $corner $db_dir/5_route.spef }
report_worst_slack -max
report_worst_slack -min
report_port_hold extracted

# Repair setup in LVT where the patch left a miss
set_dont_use {*_ASAP7_75t_SL}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
  report_worst_slack -max
}

# Repair hold with the release's margin
repair_timing -hold -hold_margin 15 -setup_margin 0
report_worst_slack -max
report_worst_slack -min

# Upsize the drivers of pins whose extracted slew comes within 10% of the library's 320 ps,
# as the release's ECO does, splitting the loads of a buffer that has no larger cell
proc larger_cell {master} {
  if {![regexp {^([A-Za-z0-9]+)x([0-9]+)([a-z]*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive suffix flavour]} {
    return NULL
  }
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^${base}x(\[0-9\]+)(\[a-z\]*)_${flavour}\$" [$other getName] -> size]} continue
      if {$size > $drive && ($best eq "NULL" || $size < $best_drive)} {
        set best $other
        set best_drive $size
      }
    }
  }
  return $best
}

proc split_driver {inst} {
  set block [ord::get_db_block]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[centre [$iterm getInst]]] }
  }
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set index 0
  foreach group [split_loads $loads [expr {([llength $loads] + 1) / 2}]] {
    set name "[$inst getName]_split_$index"
    set output [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    lassign [group_centre $group] x y
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    incr index
  }
  puts "  [$inst getName]: [llength $loads] loads split between $index BUFx16f buffers"
}

set_max_transition 288 [current_design]
for {set round 1} {1} {incr round} {
  tee -quiet -variable text { report_check_types -max_slew -violators }
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set slash [string last / $pin]
    set load [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$load eq "NULL"} { error "no instance for the slew violator $pin" }
    set driver [[[$load findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
  }
  puts "Slew round $round: [dict size $drivers] drivers within 10% of the limit"
  if {![dict size $drivers]} break
  if {$round > 6} { error "slew violators remain after six rounds of upsizing" }
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set larger [larger_cell [$inst getMaster]]
    if {$larger ne "NULL"} {
      $inst swapMaster $larger
      puts "  $name: $master to [$larger getName]"
    } elseif {[string match BUF* $master]} {
      split_driver $inst
    } else {
      error "no larger cell for $name ($master)"
    }
  }
}

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "Repair: [llength $changed] cells added or resized"
if {![llength $changed]} {
  write_db $db_dir/6_eco.odb
  puts "Repair: nothing changed, written in [expr {[clock seconds] - $start}] s"
  exit
}

# Legalize only the changed cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a changed cell, and of the trunk, so that the router routes them again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "Repair: wires dropped on $rerouted nets"
global_route -end_incremental

# Route the changed nets in detail
set drc_report $reports/eco_repair_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Stop on router markers and open nets
set markers 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
set routed [design_is_routed -verbose]
puts "Repair: router markers $markers, all nets routed [expr {$routed ? "yes" : "no"}]"
if {$markers || !$routed} {
  write_db $db_dir/6_eco-failed.odb
  error "the repair's routing is not clean, written to $db_dir/6_eco-failed.odb"
}
write_db $db_dir/6_eco.odb
puts "Repair: written in [expr {[clock seconds] - $start}] s"
