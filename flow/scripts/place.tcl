# Placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]
set start [clock seconds]

# Load the floorplan
read_db $db_dir/2_floorplan.odb
read_timing
set_dont_use $dont_use_cells
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place and fix the register slices
source [file join [file dirname [info script]] slices.tcl]
report_regions $reports/place_start_regions.rpt

# Place globally, driven by timing
# Reweight the nets at two overflow points only, since each point reruns the virtual repair.
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflows \
  -density $place_density -pad_left 1 -pad_right 1
puts "Global placement done at [expr {[clock seconds] - $start}] s"

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Build the scan enable's fan-out tree
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
puts "Detailed placement done at [expr {[clock seconds] - $start}] s"

# Check supplies and constraints on the final netlist
global_connect
check_supply_pins
check_constraints

# Report setup at SS with ideal clocks, by path group
estimate_parasitics -placement
set block [ord::get_db_block]
set macro_cells {}
set accept_cells {}
set lane_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells $name
  } elseif {[$inst findITerm SI] ne "NULL"} {
    if {[regexp {^(u_rx|u_tracker)/} $name]} { lappend accept_cells $name }
    if {[regexp {^gen_lane} $name]} { lappend lane_cells $name }
  }
}
group_path -name ports -from [all_inputs -no_clocks]
group_path -name ports -to [all_outputs]
group_path -name sram_read -from [get_cells $macro_cells]
group_path -name accept -to [get_cells $accept_cells]
group_path -name lanes -to [get_cells $lane_cells]

# List the functional startpoints, which leave out scan_en
set functional_starts [concat [all_registers -clock_pins] [get_cells $macro_cells]]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} { lappend functional_starts $port }
}

# Report each group's worst path, and its worst path that does not start at scan_en
proc worst_path {arguments} {
  set paths [find_timing_paths {*}$arguments -sort_by_slack -group_path_count 1 -scenes ss]
  if {![llength $paths]} { return {none -} }
  set path [lindex $paths 0]
  return [list [format "%.1f" [get_property $path slack]] [get_full_name [get_property $path startpoint]]]
}

set out [open $reports/place_timing.rpt w]
set header [format "%-10s %9s  %-36s %9s  %s" group "setup ps" from "no scan" from]
puts $header
puts $out $header
foreach group {accept sram_read lanes ports clk hclk} {
  set line [format "%-10s %9s  %-36s %9s  %s" $group {*}[worst_path [list -path_group $group]] \
    {*}[worst_path [list -path_group $group -from $functional_starts]]]
  puts $line
  puts $out $line
}
close $out
report_checks -path_delay max -group_path_count 1 -scenes ss -format full > $reports/place_paths.rpt
report_tns
report_wns

# Report utilization and region densities after placement
report_regions $reports/place_regions.rpt

# Write the placed database, its DEF and a picture
write_db $db_dir/3_place.odb
write_def $db_dir/3_place.def
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 320 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} $reports/place.png
puts "Placement written in [expr {[clock seconds] - $start}] s"
