# Routing

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set_thread_count 4

# Load the clock tree database
read_db $db_dir/4_cts.odb
read_timing
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate M2 to M7 with this design's own extraction
# The platform's figures read M2 55% too resistive, so global-route timing was pessimistic on
# long data wires and optimistic for hold on the same paths.
source [file join [file dirname [info script]] layer_rc.tcl]

# Reserve part of each layer for the detailed router
# M2 loses more, because its rails and the cell pins beneath it already crowd it.
foreach {layer adjustment} {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, which stops on any overflow that remains
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
puts "Global route done at [expr {[clock seconds] - $start}] s"

# Read the constraints once the global routes give the tree its wires
# The port budgets count from the register nearest the mean clock arrival, and without
# parasitics that choice is made on a tree with no wires.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints

# Repair slew, capacitance and fanout on the global routes
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup and hold on the global routes
# Both margins are the ECO's 15 ps. The estimate still reads the clock trunk and H-tree, whose
# wide wires it does not model, about 15 ps a stage fast at the fast corner.
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 15 -hold_margin 15 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "Repair on global routes done at [expr {[clock seconds] - $start}] s"

# Route the repaired design globally again, which stops on overflow before detailed routing
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

# Report timing on the global routes, and the worst hold from the scan ports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_port_hold global_route
report_wire_length -summary -global_route

# Check antennas on the global routes
# The kit's technology LEF has no antenna rules and the library no diode, so a violation
# here can only be mended by a layer jumper.
if {[check_antennas -report_file $reports/route_antennas_global.rpt]} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin 30
  global_route -start_incremental
  global_route -end_incremental
}

# Route in detail
set drc_report $reports/route_drc.rpt
file delete $drc_report
set_thread_count 8
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set_thread_count 4
puts "Detailed route done at [expr {[clock seconds] - $start}] s"

# Stop on router markers, antennas and open nets
if {![file exists $drc_report]} { error "the router wrote no report to $drc_report" }
set in [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set routed [design_is_routed -verbose]
report_wire_length -summary -detailed_route
puts "Router markers $markers, antenna violations $antennas, all nets routed [expr {$routed ? "yes" : "no"}]"
if {$markers || $antennas || !$routed} {
  write_db $db_dir/5_route-failed.odb
  error "routing is not clean, written to $db_dir/5_route-failed.odb"
}

# Write the routed database and a picture
write_db $db_dir/5_route.odb
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/route.png
puts "Routing written in [expr {[clock seconds] - $start}] s"
