# Final database

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set_thread_count 4

# Load the routed database after its ECO
read_db $db_dir/6_eco.odb
read_timing
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fill every empty site, with fillers of both flavours so that each gap takes its neighbours' implant
# Plain fillers only, because the decap cells carry M1 that can break spacing to routed wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose

# Connect the fill to the supplies
global_connect
check_supply_pins

# Count empty sites left in the rows
set block [ord::get_db_block]
set row_length {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  dict incr row_length [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set cell_length {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr cell_length [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set empty 0
dict for {y length} $row_length {
  set used [expr {[dict exists $cell_length $y] ? [dict get $cell_length $y] : 0}]
  incr empty [expr {($length - $used) / $site_width}]
}
puts "Empty sites after fill: $empty"
if {$empty} { error "$empty row sites are left without a cell" }

# Stop on open nets and antennas
if {![design_is_routed -verbose]} { error "the design has unrouted nets" }
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
if {$antennas} { error "$antennas nets break the antenna rules" }
report_design_area

# Write the final views before extraction, which drops the router's patches
set final $build/final
file mkdir $final
write_db $final/cre_top.odb
write_def $final/cre_top.def
write_verilog -remove_cells [concat $tap_master $fillers] $final/cre_top.v
puts "Final views written at [expr {[clock seconds] - $start}] s"

# Extract the wiring and read it into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/cre_top.spef
foreach corner {ss ff} {
  read_spef -corner $corner $final/cre_top.spef
}

# Report timing on the extracted wiring
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -scenes ss -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_clock_skew > $reports/final_skew.rpt

# Save a picture of the final layout
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png
puts "Final stage done in [expr {[clock seconds] - $start}] s"
