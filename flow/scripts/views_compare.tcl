# Timing models against flat timing

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set views $build/views

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {ss ff}} { error "VIEW_CORNER is '$corner', not ss or ff" }

# Largest optimism allowed on any compared arc (ps)
set bound 3.0

# Load the final database with the corner's cell views and the model's parasitics
read_db $build/final/cre_top.odb
set top [[ord::get_db_block] getName]
puts "Comparing the $corner models of $top with flat timing"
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
suppress_message STA 1010
puts "Constraints read at [expr {[clock seconds] - $start}] s, outputs loaded with $load fF"

# Read the models' text: the late one for setup and maximum delays, the early one for hold and minimum delays
foreach kind {late early} suffix {"" _early} {
  set library($kind) $views/${top}_$corner$suffix.lib
  if {![file exists $library($kind)]} { error "$library($kind) not found: run views.tcl with VIEW_CORNER=$corner first" }
  set in [open $library($kind)]
  set model($kind) [read $in]
  close $in
}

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

# Pin groups of a model by port name
proc model_pins {text} {
  set pins {}
  foreach {whole name} [regexp -all -indices -inline {pin\("([^"]+)"\) \{} $text] {
    set open [lindex $whole 1]
    dict set pins [string range $text {*}$name] [string range $text [lindex $whole 0] [group_end $text $open]]
  }
  return $pins
}
foreach kind {late early} { set pins($kind) [model_pins $model($kind)] }

# Value of one arc of a model at the given load, or an empty string where the arc is missing
proc model_value {kind port related type table load} {
  if {![dict exists $::pins($kind) $port]} { return "" }
  set pin [dict get $::pins($kind) $port]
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
  if {![regexp {capacitance : ([0-9.]+);} [dict get $::pins(late) $port] -> capacitance]} {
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
# Common path pessimism is left out, since the model cannot carry it.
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

# Port group of a port name
proc port_group {port} {
  foreach prefix {rx_ tx_ ahb_ scan_} {
    if {[string match $prefix* $port]} { return $prefix }
  }
  return ""
}

# List every arc of the models on the interface ports: setup and hold of each input, the clock-to-output
# delay of each output, and the insertion of both clocks. The reset inputs are bounded by
# set_max_delay alone, so their arcs are left out.
set rows {}
dict for {port text} $pins(late) {
  if {[port_group $port] eq ""} continue
  set direction [expr {[regexp {direction : output;} $text] ? "output" : "input"}]
  foreach {match related type} [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : (\w+);} $text] {
    if {$direction eq "input"} {
      set check [lindex [split $type _] 0]
      set which [expr {$check eq "setup" ? "late" : "early"}]
      set side [expr {$check eq "setup" ? "max" : "min"}]
      foreach edge {rise fall} {
        lappend rows [list input $port $related $check $edge $which $type ${edge}_constraint "" $side]
      }
    } else {
      foreach side {max min} which {late early} {
        foreach edge {rise fall} {
          lappend rows [list output $port $related $side $edge $which $type cell_$edge [model_load $port] $side]
        }
      }
    }
  }
}
foreach clock {clk hclk} {
  foreach side {max min} which {late early} {
    foreach edge {rise fall} {
      lappend rows [list insertion $clock "" $side $edge $which ${side}_clock_tree_path cell_$edge "" $side]
    }
  }
}
puts "Comparing [llength $rows] arc values at [expr {[clock seconds] - $start}] s"

# Time each arc flat, first with the constraints' derates, then without them (nominal).
# scan_en has no input delay in the functional constraints, so it gets one of 0 for each clock in turn.
set scan_en [get_ports scan_en]
foreach pass {derated nominal} {
  if {$pass eq "nominal"} { unset_timing_derate }
  set insertion {}
  foreach clock {clk hclk} { dict set insertion $clock [flat_insertion $clock] }
  foreach clock {clk hclk} {
    set_input_delay 0 -clock $clock $scan_en
    foreach row $rows {
      lassign $row kind port related check edge
      if {$port eq "scan_en" && $related ne $clock} continue
      if {$port ne "scan_en" && $clock eq "hclk"} continue
      switch $kind {
        input { dict set flat $pass $row [flat_input $port $related $edge [lindex $row end]] }
        output { dict set flat $pass $row [flat_output $port $related $edge $check] }
        insertion { dict set flat $pass $row [lindex [dict get $insertion $port $edge] [expr {$check eq "max"}]] }
      }
    }
    unset_input_delay -clock $clock $scan_en
  }
  puts "Flat timing $pass read at [expr {[clock seconds] - $start}] s"
}

# Optimism of the model, in ps: how much less it asks of the chip than the nominal flat timing
proc optimism {kind check model flat} {
  if {$kind eq "input" || $check eq "max"} { return [expr {$flat - $model}] }
  return [expr {$model - $flat}]
}

# Write the table and the flat figures, and collect the worst optimism of each group
set lines {}
lappend lines "Timing models $library(late) (setup, maximum) and $library(early) (hold, minimum)"
lappend lines "against flat timing of $build/final/cre_top.odb"
lappend lines "Corner $corner, parasitics $spef, constraints $sdc ($load fF on the outputs)"
lappend lines "Times are in ps from the clock edge at the clock port. Nominal flat timing has no derate, and the derated one"
lappend lines "has the constraints' on-chip variation. The output tables are read at $load fF plus the model pin's own capacitance."
lappend lines "Optimism is how much less the model asks of the chip than nominal flat timing. The bound is $bound ps."
lappend lines ""
lappend lines [format "%-22s %-5s %-6s %-4s %9s %9s %9s %9s" Port Clock Arc Edge Model Nominal Optimism Derated]
set figures [open $reports/views_flat_$corner.tsv w]
puts $figures "kind\tport\tclock\tarc\tedge\tmodel\tnominal\tderated"
set missing {}
set worst {}
set over 0
foreach row $rows {
  lassign $row kind port related check edge which type table model_load side
  set value [model_value $which $port $related $type $table [expr {$model_load eq "" ? 0 : $model_load}]]
  set nominal [dict get $flat nominal $row]
  set derated [dict get $flat derated $row]
  set name [expr {$kind eq "insertion" ? "$port insertion" : $port}]
  if {$value eq ""} {
    lappend missing "$port: $table of $type[expr {$related eq "" ? "" : " from $related"}] in the $which model"
    lappend lines [format "%-22s %-5s %-6s %-4s %9s %9.2f %9s %9.2f" $name $related $check $edge missing $nominal "" $derated]
    continue
  }
  set excess [optimism $kind $check $value $nominal]
  lappend lines [format "%-22s %-5s %-6s %-4s %9.2f %9.2f %+9.2f %9.2f" $name $related $check $edge $value $nominal $excess $derated]
  puts $figures [join [list $kind $port $related $check $edge [format %.4f $value] [format %.4f $nominal] [format %.4f $derated]] \t]
  if {$excess > $bound} { incr over }

  # Group by interface, direction, clock and arc
  set group [expr {$kind eq "insertion" ? "$port insertion" : "[port_group $port] [expr {$kind eq "input" ? "in" : "out"}] $related"}]
  set key [list $group $check]
  if {![dict exists $worst $key] || $excess > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $excess "$port $edge"]
  }
  dict lappend spread $key $excess
}
close $figures

lappend lines ""
lappend lines "Worst optimism by group (ps, positive where the model is optimistic)"
lappend lines [format "%-22s %-6s %6s %9s %9s  %s" Group Arc Arcs Least Worst "Worst arc"]
foreach key [lsort [dict keys $worst]] {
  lassign $key group check
  set values [dict get $spread $key]
  lassign [dict get $worst $key] excess arc
  lappend lines [format "%-22s %-6s %6d %+9.2f %+9.2f  %s" $group $check [llength $values] [tcl::mathfunc::min {*}$values] $excess $arc]
}
set report $views/compare_$corner.rpt
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join [lrange $lines end-[dict size $worst] end] \n]

if {[llength $missing]} {
  puts "Missing from the models:\n  [join [lrange $missing 0 19] "\n  "]"
  error "the models lack [llength $missing] of the [llength $rows] arc values compared"
}
if {$over} { error "$over of [llength $rows] arcs are optimistic by more than $bound ps, see $report" }
puts "Comparison of [llength $rows] arcs written to $report in [expr {[clock seconds] - $start}] s"
