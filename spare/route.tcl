# Tie net routing in the scratch database

source [file join [file dirname [info script]] .. flow scripts common.tcl]
set start [clock seconds]
set_thread_count $::env(THREADS)

# Load the scratch database, where every start wire is special wiring
read_db $db_dir/2_scratch_in.odb

# Route the tie nets on the design's signal layers
set_routing_layers -signal $signal_layers
global_route -verbose
set drc_report $reports/spare_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 6

# Report the markers, which the route check in the placed database then judges
if {![file exists $drc_report]} { error "the router wrote no report to $drc_report" }
set in [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "Tie nets: router markers $markers in the scratch database, routed in [expr {[clock seconds] - $start}] s"
write_db $db_dir/2_scratch.odb
