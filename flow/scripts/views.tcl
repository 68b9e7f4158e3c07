# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set views $build/views
file mkdir $views

# Load the final database
read_db $build/final/cre_top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [$block getName]

# Run one corner's parasitics and timing model, or else the physical views and the checks.
# A session loads one corner only, because with several loaded every model gets the slow corner's
# clock-to-output times.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {"" ss ff}} { error "VIEW_CORNER is $corner, not ss or ff" }

if {$corner ne ""} {
  puts "Writing the $corner views of $top"

  # Read the corner's cell and macro views
  source $platform/liberty_suppressions.tcl
  define_corners $corner
  set code [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
      if {[llength $files] != 1} { error "expected one $group $vt $code Liberty file, found [llength $files]" }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $lib_dir/$macro_master.lib

  # Extract the wiring
  # The kit has one set of extraction rules, so both corners carry the same parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $views/${top}_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "Parasitics written at [expr {[clock seconds] - $start}] s"

  # Check that every routed net is in the SPEF and every driver annotated
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  set in [open $spef]
  set written [regexp -all -line {^\*D_NET } [read $in]]
  close $in
  tee -quiet -variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers\.} $annotation -> count list partial]} {
    puts $annotation
    error "report_parasitic_annotation printed no driver counts"
  }

  # Excuse the drivers whose net has no load, since such a net has no wire to annotate
  set unloaded 0
  set loaded {}
  foreach name [split [string trim $list] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set object [expr {$pin ne "" ? [sta::sta_to_db_pin $pin] : [sta::sta_to_db_port [get_ports $name]]}]
    set net [$object getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
      }
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {$unloaded + [llength $loaded] != $count} { error "read $unloaded + [llength $loaded] of $count unannotated drivers" }
  puts "SPEF: $written nets of $routed routed, $count drivers unannotated ($unloaded of them drive nothing), $partial partly"
  if {$routed == 0 || $written < $routed || [llength $loaded] || $partial} {
    puts "Unannotated drivers with loads: [lrange $loaded 0 19]"
    error "$spef does not annotate every net"
  }

  # Derive the model constraints from the functional ones, with no driving cell on the clock ports.
  # The timing model counts a clock port's driver into every arc, which the chip's own clock
  # tree already provides.
  set in [open constraints/cre_func.sdc]
  set text [read $in]
  close $in
  set count [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
  if {$count != 1} { error "constraints/cre_func.sdc has $count driving cell lines on all inputs, not one" }

  # Leave the outputs unloaded, because the model's output tables take the outside load as their
  # index. With the functional load in place, the writer counts it a second time (about 10 ps on
  # a BUFx2 output at SS).
  set count [regsub -all -line {^(\s*set_load\s+)\S+(\s+\[all_outputs\])\s*$} $text {\10\2} text]
  if {$count != 1} { error "constraints/cre_func.sdc has $count load lines on all outputs, not one" }

  set sdc $reports/views_$corner.sdc
  set out [open $sdc w]
  puts -nonewline $out $text
  close $out

  # Read them with the tree built, and stop on any warning
  set ::clock_tree_built 1
  tee -quiet -variable messages [list read_sdc $sdc]
  puts -nonewline $messages
  set bad [regexp -all -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
  if {$bad} { error "$sdc: $bad warnings while reading" }

  # Free the scan enable, which the functional constraints hold low, so that the model keeps its
  # arcs for the chip's shift timing
  unset_case_analysis [get_ports scan_en]

  # Report the clocks and slack that the model rests on
  report_clock_latency
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min

  # Write the timing model
  set library $views/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $library

  # Mark it as generated
  set in [open $library]
  set text [read $in]
  close $in
  if {![string match "library (${top}_$corner) \{\n*" $text]} { error "$library does not begin with its library group" }
  set out [open $library w]
  puts $out "/* Generated by make views (flow/scripts/views.tcl, VIEW_CORNER=$corner) from the final database, in the order of flow/scripts/views_order.py */"
  puts -nonewline $out $text
  close $out

  # Fix the order of its groups
  # The writer lists the timing groups of a pin in an order that can change with the thread count.
  puts [exec python3 flow/scripts/views_order.py $library]
  puts "Late model written at [expr {[clock seconds] - $start}] s"

  # Write the early model
  source [file join [file dirname [info script]] views_early.tcl]
  puts "Views of the $corner corner written in [expr {[clock seconds] - $start}] s"
  exit
}

puts "Writing the physical views of $top"

# Write the abstract, obstructed over the whole block on every layer that it uses
set lef $views/$top.lef
write_abstract_lef -bloat_occupied_layers $lef

# Mark it as generated
set in [open $lef]
set text [read $in]
close $in
if {![string match "VERSION *" $text]} { error "$lef does not begin with its VERSION statement" }
set out [open $lef w]
puts $out "# Generated by make views (flow/scripts/views.tcl) from the final database, in the order of flow/scripts/views_order.py"
puts -nonewline $out $text
close $out
puts [exec python3 flow/scripts/views_order.py $lef]

# Write the netlist without taps, fill and decap
set removed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend removed [$master getName] }
}
set removed [lsort -unique $removed]
puts "Left out of the netlist: $removed"
write_verilog -remove_cells $removed $views/$top.v

# Check that none of them is left in the netlist
set in [open $views/$top.v]
set netlist [read $in]
close $in
foreach name $removed {
  if {[string first $name $netlist] >= 0} { error "$views/$top.v still holds $name" }
}
if {![regexp -line "^module $top\\s*\\(" $netlist]} { error "$views/$top.v has no module $top" }

puts "Physical views written at [expr {[clock seconds] - $start}] s"

# Check that the constraints of every mode and corner are written
foreach mode {func shift} {
  foreach corner {ss ff} {
    set sdc $views/${top}_${mode}_$corner.sdc
    if {![file exists $sdc]} { error "$sdc not found: run views_sdc.tcl with VIEW_MODE=$mode VIEW_CORNER=$corner first" }
  }
}

# Read the abstract back on its own, over the technology
set check [odb::dbDatabase_create]
odb::read_lef $check $platform/lef/asap7_tech_1x_201209.lef
set abstract_lib [odb::read_lef $check $lef]
if {$abstract_lib eq "NULL"} { error "$lef could not be read" }
set abstract [$abstract_lib findMaster $top]
if {$abstract eq "NULL"} { error "$lef has no macro $top" }
set lef_dbu [[$check getTech] getDbUnitsPerMicron]

# Compare the outline
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set lef_width [expr {[$abstract getWidth] / double($lef_dbu)}]
set lef_height [expr {[$abstract getHeight] / double($lef_dbu)}]
if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
  error "$lef is $lef_width x $lef_height um, the block $width x $height um"
}

# Compare every port's direction, use and shapes, and count the pins by side and layer
set faults 0
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$abstract findMTerm $name]
  if {$mterm eq "NULL"} {
    puts "  $name: missing from the abstract"
    incr faults
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    puts "  $name: [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the block"
    incr faults
  }
  set block_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      lappend block_shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] $x0 $y0 $x1 $y1]
      if {$x0 <= 0.0} {
        set side west
      } elseif {$x1 >= $width} {
        set side east
      } elseif {$y0 <= 0.0} {
        set side south
      } elseif {$y1 >= $height} {
        set side north
      } else {
        set side inside
      }
      if {[$bterm getSigType] ni {POWER GROUND} && $side eq "inside"} {
        puts "  $name: pin off the block edge"
        incr faults
      }
      dict incr sides "[$bterm getSigType] $side [[$box getTechLayer] getName]"
    }
  }
  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($lef_dbu)}] [expr {[$box yMin] / double($lef_dbu)}] \
        [expr {[$box xMax] / double($lef_dbu)}] [expr {[$box yMax] / double($lef_dbu)}]]
    }
  }
  if {![llength $block_shapes] || [lsort $block_shapes] ne [lsort $lef_shapes]} {
    puts "  $name: shapes [lsort $lef_shapes] in the abstract, [lsort $block_shapes] in the block"
    incr faults
  }
}
if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
  puts "  the abstract has [llength [$abstract getMTerms]] pins, the block [llength [$block getBTerms]] ports"
  incr faults
}
dict for {key count} $sides { puts [format "  %-32s %4d pins" $key $count] }

# Check that every routing layer up to the supply pins is obstructed over the whole block
set top_level [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel]
foreach layer [[$check getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set covered 0
  foreach box [$abstract getObstructions] {
    if {[$box getTechLayer] ne $layer} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$abstract getWidth] && [$box yMax] >= [$abstract getHeight]} {
      set covered 1
    }
  }
  if {!$covered} {
    puts "  [$layer getName]: the obstruction does not cover the block"
    incr faults
  }
}
if {$faults} { error "$lef: $faults faults against the database" }
puts "Abstract: [llength [$block getBTerms]] ports on the sides and layers of the database, obstructed on M1 to $supply_pin_layer"

# Take the clock ports from the scan chain clocks
set clock_ports [lsort -unique $scan_clocks]

# Find the ports that reach no register, which the models carry without arcs
set unread {}
set constant {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend unread [$bterm getName] }
  } else {
    # Follow the driver back through buffers and inverters to a tie cell
    for {set step 0} {$net ne "NULL" && $step < 8} {incr step} {
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
      }
      if {[llength $drivers] != 1} break
      set inst [[lindex $drivers 0] getInst]
      if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        lappend constant [$bterm getName]
        break
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
}
puts "Ports that reach no register: unread inputs $unread, constant outputs $constant"

# Read each timing model in OpenSTA and check its ports and arcs against the block
foreach corner {ss ss_early ff ff_early} {
  set library $views/${top}_$corner.lib
  if {![file exists $library]} { error "$library not found: run the [string range $corner 0 1] session first" }
  read_liberty $library
  set cell [get_lib_cells ${top}_$corner/$top]
  if {$cell eq ""} { error "$library has no cell $top" }

  # Collect the arcs by the port they end at
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "" : [$from name]}]
    dict lappend arcs [[$arc_set to] name] [list [$arc_set role] $from]
  }

  set faults 0
  set checked 0
  set without_hold {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      puts "  $name: missing from the $corner model"
      incr faults
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    if {[sta::liberty_port_direction $port] ne $direction} {
      puts "  $name: [sta::liberty_port_direction $port] in the $corner model, $direction in the block"
      incr faults
    }
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    set roles {}
    foreach arc $found {
      lassign $arc role from
      if {$from in $clock_ports || ($from eq "" && $name in $clock_ports)} { lappend roles $role }
    }
    if {$name in $clock_ports} {
      set needed {{min clock tree path} {max clock tree path}}
    } elseif {$name in $unread || $name in $constant} {
      set needed {}
      if {[llength $found]} {
        puts "  $name: reaches no register, yet has arcs $found"
        incr faults
      }
    } elseif {$direction eq "input"} {
      set needed {setup}
      if {"hold" ni $roles} { lappend without_hold $name }
    } else {
      set needed {{Reg Clk to Q}}
    }
    foreach role $needed {
      if {$role ni $roles} {
        puts "  $name: no $role arc from [join $clock_ports { or }] in the $corner model"
        incr faults
      }
    }
    incr checked
  }
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    set port [$cell find_liberty_port [get_name $pin]]
    if {![$port is_bus] && [$block findBTerm [get_name $pin]] eq "NULL"} {
      puts "  [get_name $pin]: in the $corner model but not a port of the block"
      incr faults
    }
  }
  if {$faults} { error "$library: $faults faults against the block" }
  puts "Timing model $corner: $checked ports, [dict size $arcs] with arcs, inputs without a hold arc: $without_hold"

  # Print the insertion delay that the model carries
  set in [open $library]
  set text [read $in]
  close $in
  foreach clock $clock_ports {
    set first [string first "pin(\"$clock\")" $text]
    set last [string first "pin(" $text [expr {$first + 1}]]
    set pin_text [string range $text $first $last]
    set latency {}
    foreach {match bound rise fall} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} $pin_text] {
      lappend latency [format "%s %.1f rise %.1f fall" $bound $rise $fall]
    }
    if {$first < 0 || [llength $latency] != 2} { error "$library: no insertion delay found for $clock" }
    puts "  $clock insertion (ps): [join $latency {, }]"
  }
}
puts "Views checked in [expr {[clock seconds] - $start}] s"
