# Routing of the fix's nets in the final database

source [file join flow scripts common.tcl]
set start [clock seconds]
set_thread_count $::env(THREADS)

# Load the patched database, where only the changed nets have guides
read_db $db_dir/1_patched.odb

# Route the changed nets against every other wire as it stands, on the signal layers
set_routing_layers -signal $signal_layers
set drc_report $reports/metal_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 6
if {![file exists $drc_report]} { error "the router wrote no report to $drc_report" }
set in [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "Fix nets: $markers router markers, routed in [expr {[clock seconds] - $start}] s"
if {$markers} { error "the router leaves $markers markers, see $drc_report" }
write_db $db_dir/2_routed.odb
