# Timing and electrical checks of the routed spares

source [file join flow scripts common.tcl]
set start [clock seconds]

# Load the routed spares with their extracted wires at each corner
read_db $db_dir/5_route.odb
read_timing
set ::clock_tree_built 1
read_constraints
if {![file exists $db_dir/5_route.spef]} { error "no parasitics at $db_dir/5_route.spef" }
foreach corner {ss ff} { read_spef -corner $corner $db_dir/5_route.spef }
read_constraints
foreach corner {ss ff} { read_spef -corner $corner $db_dir/5_route.spef }

# Report slack and the electrical limits
report_worst_slack -max
report_worst_slack -min
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/spare_drv.rpt
set in [open $reports/spare_drv.rpt]
set violators [regexp -all -line {VIOLATED} [read $in]]
close $in
puts [format "Spare check: setup %.1f ps, hold %.1f ps, %d electrical violators" $setup $hold $violators]

# Repair would change start cells, so a miss stops the stage instead
# The tie nets drive only spare inputs and carry constants, so the spares can move slack
# only through the coupling of their wires to start nets.
if {$setup < 0 || $hold < 0 || $violators} {
  error "the spares leave a timing or electrical miss, see $reports/spare_drv.rpt"
}
puts "Spare check: no check asks for repair"
write_db $db_dir/6_eco.odb
puts "Spare check done in [expr {[clock seconds] - $start}] s"
