# Routed parasitics

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set_thread_count 4

# Extract the routed database with the platform's rules
# This runs in a session of its own, because extraction drops the router's patches from
# the wires, which the ECO's router would then find open.
read_db $db_dir/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $db_dir/5_route.spef
puts "Parasitics written in [expr {[clock seconds] - $start}] s"
