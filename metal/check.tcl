# Timing and electrical checks of the fix

source [file join flow scripts common.tcl]
set start [clock seconds]

# Load the routed fix with its extracted wires at each corner
read_db $db_dir/5_route.odb
read_timing
set ::clock_tree_built 1
read_constraints
if {![file exists $db_dir/5_route.spef]} { error "no parasitics at $db_dir/5_route.spef" }
foreach corner {ss ff} { read_spef -corner $corner $db_dir/5_route.spef }

# Report slack and the electrical limits
report_worst_slack -max
report_worst_slack -min
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_drv.rpt
set in [open $reports/metal_drv.rpt]
set violators [regexp -all -line {VIOLATED} [read $in]]
close $in
puts [format "Fix check: setup %.1f ps, hold %.1f ps, %d electrical violators" $setup $hold $violators]

# Report the fix's own paths: the new flop's data and scan input, the hop behind it and the read bit
set plan $build/plan/plan.tsv
set in [open $plan]
set flop ""
set after ""
foreach line [split [read $in] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "flop"} { set flop [lindex $fields 1] }
  if {[lindex $fields 0] eq "connect" && [lindex $fields 2] eq "SI" && [lindex $fields 3] eq "metal_start_late_n"} {
    set after [lindex $fields 1]
  }
}
close $in
if {$flop eq "" || $after eq ""} { error "$plan names no flop or no scan hop behind it" }
set report $reports/metal_paths.rpt
file delete $report
foreach pin [list $flop/D $flop/SI $after/SI] {
  foreach delay {max min} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { error "no $delay path to $pin" }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "Fix path to %s: %s slack %.1f ps" $pin [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    report_checks -to [get_pins $pin] -path_delay $delay -format full_clock_expanded -fields {slew cap} >> $report
  }
}
foreach delay {max min} {
  set paths [find_timing_paths -to [get_ports {ahb_hrdata[2]}] -path_delay $delay -group_path_count 1]
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts [format "Fix path to ahb_hrdata\[2\]: %s slack %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  report_checks -to [get_ports {ahb_hrdata[2]}] -path_delay $delay -format full_clock_expanded >> $report
}

# Repair would change cells of the base layers, so a miss stops the stage instead
if {$setup < 0 || $hold < 0 || $violators} {
  error "the fix leaves a timing or electrical miss, see $reports/metal_drv.rpt and $report"
}
puts "Fix check: no check asks for repair"
write_db $db_dir/6_eco.odb
puts "Fix check done in [expr {[clock seconds] - $start}] s"
