# Routed spares

source [file join [file dirname [info script]] .. flow scripts common.tcl]
set_thread_count $::env(THREADS)

# Stop on illegal placement, open nets and antennas
read_db $db_dir/5_route.odb
check_placement -verbose
if {![design_is_routed -verbose]} { error "the design has unrouted nets" }
set antennas [check_antennas -report_file $reports/spare_antennas.rpt]
if {$antennas} { error "$antennas nets break the antenna rules" }
puts "Spares placed legally, every net routed, no antenna violation"
