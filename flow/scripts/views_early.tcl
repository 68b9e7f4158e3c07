# Early timing model

# The late model gives every output one arc, from its latest path, and the timer uses it for the
# minimum delay too. The early model takes the same arcs from the earliest path, for the chip's
# hold analysis. It is read from the flat timing without derates, as the late model is.
unset_timing_derate

# Take the load index and the outputs with arcs from the late model
set in [open $library]
set late [read $in]
close $in
set templates [regexp -all -inline {lu_table_template\(\w+\) \{\s*variable_1 : (\w+);\s*index_1\("([^"]*)"\);\s*\}} $late]
if {[llength $templates] != 3 || [lindex $templates 1] ne "total_output_net_capacitance"} {
  error "$library does not hold exactly one load template"
}
set loads [lmap value [split [lindex $templates 2] ,] { string trim $value }]
set outputs [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);\s*timing\(\) \{\s*related_pin : "(\w+)";\s*timing_type : rising_edge;} $late]
set arcs [regexp -all {timing_type : rising_edge;} $late]
if {[llength $outputs] / 4 != $arcs || $arcs == 0} {
  error "$library: read [expr {[llength $outputs] / 4}] of $arcs clock-to-output arcs"
}
puts "Early model: $arcs outputs at [llength $loads] loads"

# Time every output at each load, with the SPEF read again after the load changes.
# OpenSTA keeps the reduced port nets of the first timing update, so a later set_load is timed
# wrongly until the parasitics are read again. The model pin's own capacitance is the port net,
# which the timer adds to the chip's load, so the outside load is the index less that capacitance.
# Every path search repeats the warning that clk and hclk share no period, so it is suppressed.
suppress_message STA 1010
set table $reports/views_early_$corner.tsv
set out [open $table w]
puts $out "port\tclock\tindex\tload\tcell_rise\tcell_fall\trise_transition\tfall_transition"
foreach index $loads {
  foreach {match port capacitance clock} $outputs {
    set_load [expr {max(0.0, $index - $capacitance)}] [get_ports $port]
  }
  read_spef $spef
  foreach {match port capacitance clock} $outputs {
    set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    set row [list $port $clock $index [expr {max(0.0, $index - $capacitance)}]]
    foreach direction {rise fall} {
      set path [lindex [find_timing_paths -rise_from [get_clocks $clock] -${direction}_to [get_ports $port] -path_delay min] 0]
      if {$path eq ""} { error "no path from $clock to $port" }
      lappend row [format %.5f [expr {[get_property [lindex [get_property $path points] end] arrival] - $edge}]]
    }
    foreach direction {rise fall} {
      lappend row [format %.5f [get_property [get_ports $port] slew_min_$direction]]
    }
    puts $out [join $row \t]
  }
  puts "  load index $index fF timed at [expr {[clock seconds] - $start}] s"
}
close $out

# Write it beside the late model
set early $views/${top}_${corner}_early.lib
puts [exec python3 flow/scripts/views_early.py $library $table $early]
puts [exec python3 flow/scripts/views_order.py $early]
