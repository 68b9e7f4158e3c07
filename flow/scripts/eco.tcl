# Routed-database ECO

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set_thread_count 4

# Load the routed database
read_db $db_dir/5_route.odb
read_timing
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record every cell and its master
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Track the netlist changes for incremental routing
global_route -start_incremental

# Annotate the routed wires, extracted in a session of their own, at each corner
# Sign-off's extraction found the scan input ports 10 ps short of hold where the global-route
# estimate had left them 10 ps of margin, so hold is repaired again on the extracted wires.
if {![file exists $db_dir/5_route.spef]} { error "no parasitics at $db_dir/5_route.spef" }
foreach corner {ss ff} { read_spef -corner $corner $db_dir/5_route.spef }

# Read the constraints again, so that the port budgets count from the extracted mean arrival
read_constraints
foreach corner {ss ff} { read_spef -corner $corner $db_dir/5_route.spef }
report_worst_slack -max
report_worst_slack -min
report_port_hold extracted

# Repair hold on the extracted wires
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 15 -setup_margin 0
report_worst_slack -max
report_worst_slack -min

# Repair slew, capacitance and fanout on the extracted wires, with a margin
# Placement estimates missed a 94-load net whose extracted slew was 334 ps at FF, over the
# 320 ps limit, so the repair reads the parasitics of the routed wires. Only the new hold
# buffers' nets are estimated.
repair_design -slew_margin 10 -cap_margin 10

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO changed [llength $changed] cells"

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

# Drop the wires of every net on a changed cell so that the router routes it again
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

# Drop the wires of the trunk and H-tree too, so that they are routed with the changed nets
# The router kept new nets 0.024 um from existing wide trunk wires on M5, where the LEF asks
# 0.072 um, while it spaces a wide net that it routes itself as its rule says.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO wires dropped on $rerouted nets"
global_route -end_incremental

# Route the changed nets in detail
set drc_report $reports/eco_drc.rpt
file delete $drc_report
set_thread_count 8
detailed_route -output_drc $drc_report -verbose 1
set_thread_count 4

# Stop on router markers and open nets
set in [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in
set routed [design_is_routed -verbose]
puts "ECO router markers $markers, all nets routed [expr {$routed ? "yes" : "no"}]"
if {$markers || !$routed} {
  write_db $db_dir/6_eco-failed.odb
  error "the ECO routing is not clean, written to $db_dir/6_eco-failed.odb"
}

write_db $db_dir/6_eco.odb
puts "ECO written in [expr {[clock seconds] - $start}] s"
