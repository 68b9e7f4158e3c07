# Timing model against flat timing

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set views $build/views

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {ss ff}} { error "VIEW_CORNER is '$corner', not ss or ff" }

# Arcs to compare: inputs with their clock, outputs with their clock
set inputs {
  rx_hdr_valid clk  rx_data_valid clk  {rx_data[0]} clk  tx_ready clk
  ahb_hsel hclk  {ahb_hwdata[0]} hclk  {scan_in[0]} clk  {scan_in[7]} hclk
}
set outputs {
  rx_hdr_ready clk  rx_data_ready clk  tx_valid clk  {tx_data[0]} clk
  {ahb_hrdata[0]} hclk  {scan_out[0]} clk  {scan_out[7]} hclk
}

# Load the final database with the corner's cell views and the model's parasitics
read_db $build/final/cre_top.odb
set top [[ord::get_db_block] getName]
puts "Comparing the $corner model of $top with flat timing"
source $platform/liberty_suppressions.tcl
define_corners $corner
set code [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    if {[llength $files] != 1} { error "expected one $group $vt $code Liberty file, found [llength $files]" }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/$macro_master.lib
set spef $views/${top}_$corner.spef
if {![file exists $spef]} { error "$spef not found: run views.tcl with VIEW_CORNER=$corner first" }
read_spef $spef

# Take the model's constraints and put the functional load back on the outputs
# The model is written with unloaded outputs, and its tables are read here at the functional load.
set in [open constraints/cre_func.sdc]
set text [read $in]
close $in
if {[regexp -all -line {^\s*set_load\s+\S+\s+\[all_outputs\]\s*$} $text] != 1 ||
    ![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $text -> load]} {
  error "constraints/cre_func.sdc has no single load line on all outputs"
}
set model_sdc $reports/views_$corner.sdc
if {![file exists $model_sdc]} { error "$model_sdc not found: run views.tcl with VIEW_CORNER=$corner first" }
set in [open $model_sdc]
set text [read $in]
close $in
if {[regsub -all -line {^(\s*set_load\s+)\S+(\s+\[all_outputs\])\s*$} $text "\\1$load\\2" text] != 1} {
  error "$model_sdc has no single load line on all outputs"
}
set sdc $reports/views_compare_$corner.sdc
set out [open $sdc w]
puts -nonewline $out $text
close $out

# Read them as the model's session does, and stop on any warning
set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $sdc]
puts -nonewline $messages
set bad [regexp -all -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
if {$bad} { error "$sdc: $bad warnings while reading" }
unset_case_analysis [get_ports scan_en]
puts "Constraints read at [expr {[clock seconds] - $start}] s, outputs loaded with $load fF"

# Read the model's text
set library $views/${top}_$corner.lib
if {![file exists $library]} { error "$library not found: run views.tcl with VIEW_CORNER=$corner first" }
set in [open $library]
set model [read $in]
close $in

# Index of the brace that closes the group opened at the given index
proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set at $open} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $at } }
    }
  }
  error "unbalanced braces after character $open"
}

# Text of a pin group of the model, or an empty string
proc model_pin {name} {
  set first [string first "pin(\"$name\") \{" $::model]
  if {$first < 0} { return "" }
  set open [string first "\{" $::model $first]
  return [string range $::model $first [group_end $::model $open]]
}

# Value of one arc of the model at the given load, or an empty string where the arc is missing
proc model_value {port related type table load} {
  set pin [model_pin $port]
  foreach {match} [regexp -all -indices -inline {timing\(\) \{} $pin] {
    set open [lindex $match 1]
    set timing [string range $pin [lindex $match 0] [group_end $pin $open]]
    if {![regexp "timing_type : $type;" $timing]} continue
    if {$related ne "" && ![regexp "related_pin : \"$related\";" $timing]} continue
    set pattern [format {%s\(\S+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);} $table]
    if {![regexp $pattern $timing -> index values]} {
      error "$port: the $type arc from $related has no $table table"
    }
    set values [lmap value [split $values ,] { string trim $value }]
    if {$index eq ""} { return [lindex $values 0] }
    set index [lmap value [split $index ,] { string trim $value }]

    # Interpolate linearly, and extrapolate from the end segments as the timer does
    set last [expr {[llength $index] - 2}]
    for {set segment 0} {$segment < $last && $load > [lindex $index $segment+1]} {incr segment} {}
    set x0 [lindex $index $segment]
    set x1 [lindex $index $segment+1]
    set y0 [lindex $values $segment]
    set y1 [lindex $values $segment+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }
  return ""
}

# Outside load that the model's output adds its own pin capacitance to
proc model_load {port} {
  if {![regexp {capacitance : ([0-9.]+);} [model_pin $port] -> capacitance]} {
    error "$port: no capacitance in the model"
  }
  return [expr {$::load + $capacitance}]
}

# Text of a timing report
proc path_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full -digits 4
  return [sta::redirect_string_end]
}

# First time or increment on a report line that ends with the given words
proc report_field {text words column} {
  set number {(-?[0-9]+\.[0-9]+)}
  if {$column eq "time"} {
    set pattern "^\\s*(?:$number\\s+)?$number\\s+(?:\[v^\]\\s+)?$words\\s*$"
  } else {
    set pattern "^\\s*$number\\s+$number\\s+(?:\[v^\]\\s+)?$words\\s*$"
  }
  if {![regexp -line $pattern $text -> first second]} { error "no line '$words' in the report:\n$text" }
  return [expr {$column eq "time" ? $second : $first}]
}

# Setup or hold time at an input port, counted from the clock edge at the clock port as the model counts it.
# Common path pessimism is left out of both, since the model cannot carry it.
proc flat_input {port clock edge side} {
  set text [path_report -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
  if {![regexp -line "^Startpoint: [string map {[ \\[ ] \\]} $port] " $text]} { error "no flat path from $port to $clock:\n$text" }
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)\s*$} $text]
  if {[llength $edges] != 6 || [lindex $edges 5] ne $clock} { error "no capture edge of $clock in the report:\n$text" }
  set capture [lindex $edges 4]
  set outside [report_field $text {input external delay} time]
  set arrival [report_field $text {data arrival time} time]
  set required [report_field $text {data required time} time]
  set uncertainty [report_field $text {clock uncertainty} delay]
  set pessimism [report_field $text {clock reconvergence pessimism} delay]
  set inside [expr {$arrival - $outside}]
  set clock_side [expr {$required - $capture - $uncertainty - $pessimism}]
  return [expr {$side eq "max" ? $inside - $clock_side : $clock_side - $inside}]
}

# Clock-to-output delay from the clock edge at the clock port
proc flat_output {port clock edge side} {
  set text [path_report -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
  if {![regexp -line "^Endpoint: [string map {[ \\[ ] \\]} $port] " $text]} { error "no flat path from $clock to $port:\n$text" }
  set launch [report_field $text "clock $clock \\((?:rise|fall) edge\\)" time]
  return [expr {[report_field $text {data arrival time} time] - $launch}]
}

# Earliest and latest clock arrival at the registers, for a rise and a fall at the clock port
proc flat_insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 4
  set text [sta::redirect_string_end]
  set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\s*$} $text]
  if {[llength $latencies] != 6} { error "report_clock_latency of $clock could not be read:\n$text" }
  return [dict create rise [lrange $latencies 1 2] fall [lrange $latencies 4 5]]
}

# Collect the flat figures of every arc, first with the constraints' derates, then without
set rows {}
foreach {port clock} $inputs {
  foreach check {setup hold} side {max min} {
    foreach edge {rise fall} {
      lappend rows [list "$port $check" $edge $port $clock ${check}_rising ${edge}_constraint "" input $side]
    }
  }
}
foreach {port clock} $outputs {
  foreach bound {max min} {
    foreach edge {rise fall} {
      lappend rows [list "$port clock to output $bound" $edge $port $clock rising_edge cell_$edge [model_load $port] output $bound]
    }
  }
}
foreach clock {clk hclk} {
  foreach bound {min max} {
    foreach edge {rise fall} {
      lappend rows [list "$clock insertion $bound" $edge $clock "" ${bound}_clock_tree_path cell_$edge "" insertion $bound]
    }
  }
}

foreach pass {derated nominal} {
  if {$pass eq "nominal"} { unset_timing_derate }
  set insertion {}
  foreach clock {clk hclk} { dict set insertion $clock [flat_insertion $clock] }
  foreach row $rows {
    lassign $row label edge port clock type table model_load kind side
    switch $kind {
      input { dict set flat $pass $label $edge [flat_input $port $clock $edge $side] }
      output { dict set flat $pass $label $edge [flat_output $port $clock $edge $side] }
      insertion { dict set flat $pass $label $edge [lindex [dict get $insertion $port $edge] [expr {$side eq "max"}]] }
    }
  }
  puts "Flat timing $pass read at [expr {[clock seconds] - $start}] s"
}

# Write the table, model minus flat
set lines {}
lappend lines "Timing model $library against flat timing of $build/final/cre_top.odb"
lappend lines "Corner $corner, parasitics $spef, constraints $sdc ($load fF on the outputs)"
lappend lines "Times are in ps from the clock edge at the clock port. Flat is timed with the constraints' derates, nominal without them."
lappend lines "The model's output tables are read at $load fF plus the model pin's own capacitance, as the timer loads them."
lappend lines ""
lappend lines [format "%-36s %-4s %9s %9s %8s %9s %8s" Arc Edge Model Flat Diff Nominal Diff]
set missing {}
set largest [dict create derated 0.0 nominal 0.0]
foreach row $rows {
  lassign $row label edge port clock type table model_load kind side
  set value [model_value $port $clock $type $table [expr {$model_load eq "" ? 0 : $model_load}]]
  set derated [dict get $flat derated $label $edge]
  set nominal [dict get $flat nominal $label $edge]
  if {$value eq ""} {
    lappend missing "$port: $table of $type[expr {$clock eq "" ? "" : " from $clock"}]"
    lappend lines [format "%-36s %-4s %9s %9.2f %8s %9.2f %8s" $label $edge missing $derated "" $nominal ""]
    continue
  }
  lappend lines [format "%-36s %-4s %9.2f %9.2f %+8.2f %9.2f %+8.2f" $label $edge $value $derated [expr {$value - $derated}] \
    $nominal [expr {$value - $nominal}]]
  if {$kind ne "output" || $side eq "max"} {
    foreach pass {derated nominal} figure [list $derated $nominal] {
      dict set largest $pass [expr {max([dict get $largest $pass], abs($value - $figure))}]
    }
  }
}
lappend lines ""
lappend lines [format "Largest difference without the output minimum rows: %.2f ps against flat, %.2f ps against nominal" \
  [dict get $largest derated] [dict get $largest nominal]]
set report $views/compare_$corner.rpt
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {[llength $missing]} {
  puts "Missing from the model:\n  [join $missing "\n  "]"
  error "$library lacks [llength $missing] of the [llength $rows] arc values compared"
}
puts "Comparison written to $report in [expr {[clock seconds] - $start}] s"
