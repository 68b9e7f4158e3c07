# Timing models with the chip's derates against flat timing with the block's own

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set views $build/views

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {ss ff}} { error "VIEW_CORNER is '$corner', not ss or ff" }

# Largest optimism allowed on any compared arc (ps)
set bound 3.0

# Take the flat figures of the model check
set figures $reports/views_flat_$corner.tsv
if {![file exists $figures]} { error "$figures not found: run views_compare.tcl with VIEW_CORNER=$corner first" }
set in [open $figures]
set rows [lrange [split [string trim [read $in]] \n] 1 end]
close $in
puts "Timing the $corner models as one instance, [llength $rows] arcs"

# Derive the margins for the input checks from the gap between derated and nominal flat timing.
# A derate scales a check arc's value, but the on-chip variation adds 5% of the clock and data
# paths inside the block, which the value does not carry. The worst gap of each clock, rounded up
# to the picosecond, is therefore added as clock uncertainty at the instance's clock pin.
set margins {}
foreach row $rows {
  lassign [split $row \t] kind port clock arc edge model nominal derated
  if {$kind ne "input"} continue
  set gap [expr {int(ceil($derated - $nominal))}]
  if {![dict exists $margins $clock $arc] || $gap > [dict get $margins $clock $arc]} {
    dict set margins $clock $arc $gap
  }
}
dict for {clock checks} $margins {
  puts "  $clock margin: setup [dict get $checks setup] ps, hold [dict get $checks hold] ps"
}

# Read the technology and the abstract, and the late and early models as maximum and minimum library
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/cre_top.lef
read_liberty -max $views/cre_top_$corner.lib
read_liberty -min $views/cre_top_${corner}_early.lib

# Wrap the block in a chip of its own ports
set master [[ord::get_db] findMaster cre_top]
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set base $name
  set bit -1
  regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit
  if {![dict exists $widths $base] || $bit > [dict get $widths $base]} { dict set widths $base $bit }
  dict set directions $base [string tolower [$mterm getIoType]]
}
set netlist $reports/views_derate_chip.v
set out [open $netlist w]
puts $out "module cre_chip ([join [dict keys $widths] {, }]);"
dict for {base bit} $widths {
  puts $out "  [dict get $directions $base] [expr {$bit < 0 ? "" : "\[$bit:0\] "}]$base;"
}
puts $out "  cre_top u_cre ([join [lmap base [dict keys $widths] { format ".%s(%s)" $base $base }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design cre_chip

# Constrain the chip ports with no delay outside, and load the outputs as the model check does
set in [open constraints/cre_func.sdc]
set text [read $in]
close $in
set period {}
foreach clock {clk hclk} {
  if {![regexp -line "^set ${clock}_period (\[0-9\]+)\s*$" $text -> value]} { error "constraints/cre_func.sdc sets no ${clock}_period" }
  dict set period $clock $value
  create_clock -name $clock -period $value [get_ports $clock]
}
set_load 4 [all_outputs]
suppress_message STA 1010

# Propagate the clocks, as the chip does once its tree is built. With ideal clocks, OpenSTA takes
# the model's insertion delay off every arc.
set_propagated_clock [all_clocks]

# Apply the chip's derates on the block
set instance [get_cells u_cre]
set_timing_derate -late 1.05 -cell_delay $instance
set_timing_derate -early 0.95 -cell_delay $instance
dict for {clock checks} $margins {
  set_clock_uncertainty -setup [dict get $checks setup] [get_pins u_cre/$clock]
  set_clock_uncertainty -hold [dict get $checks hold] [get_pins u_cre/$clock]
}

# Time each arc through the instance
set lines {}
lappend lines "Timing models $views/cre_top_$corner.lib (maximum) and cre_top_${corner}_early.lib (minimum) as one instance"
lappend lines "with the derates of the chip against flat timing with the block's own derates ($figures)"
lappend lines "Derates on the instance: -late 1.05 and -early 0.95 -cell_delay. Clock uncertainty at its clock pins (ps):"
dict for {clock checks} $margins {
  lappend lines "  $clock setup [dict get $checks setup], hold [dict get $checks hold]"
}
lappend lines "Optimism is how much less the model asks of the chip than flat timing. The bound is $bound ps."
lappend lines ""
lappend lines [format "%-22s %-5s %-6s %-4s %9s %9s %9s" Port Clock Arc Edge Model Flat Optimism]
set worst {}
set least {}
set over 0
set compared 0
set current ""
foreach row $rows {
  lassign [split $row \t] kind port clock arc edge model nominal derated
  if {$kind eq "insertion"} continue
  set pin [get_ports $port]
  if {$kind eq "input"} {
    # Give the port the delay of this arc's clock alone
    if {$current ne "$port $clock"} {
      if {[llength $current] == 2} { unset_input_delay -clock [lindex $current 1] [get_ports [lindex $current 0]] }
      set_input_delay 0 -clock $clock $pin
      set current [list $port $clock]
    }
    set side [expr {$arc eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -${edge}_from $pin -to [get_clocks $clock] -path_delay $side] 0]
    if {$path eq ""} { error "no path from $port to $clock through the model" }
    set slack [get_property $path slack]
    set value [expr {$arc eq "setup" ? [dict get $period $clock] - $slack : -$slack}]
    set excess [expr {$derated - $value}]
  } else {
    if {[get_property $pin direction] ne "output"} { error "$port is not an output" }
    if {$current ne "$port"} {
      set_output_delay 0 -clock $clock $pin
      set current $port
    }
    set path [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to $pin -path_delay $arc] 0]
    if {$path eq ""} { error "no path from $clock to $port through the model" }
    set value [get_property [lindex [get_property $path points] end] arrival]
    set excess [expr {$arc eq "max" ? $derated - $value : $value - $derated}]
  }
  incr compared
  if {$excess > $bound} { incr over }
  lappend lines [format "%-22s %-5s %-6s %-4s %9.2f %9.2f %+9.2f" $port $clock $arc $edge $value $derated $excess]
  set group [list [lindex [split $port _] 0]_ [expr {$kind eq "input" ? "in" : "out"}] $clock $arc]
  if {![dict exists $worst $group] || $excess > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $excess "$port $edge"]
  }
  if {![dict exists $least $group] || $excess < [dict get $least $group]} { dict set least $group $excess }
}

lappend lines ""
lappend lines "Optimism by group (ps, positive where the model is optimistic)"
lappend lines [format "%-22s %-6s %9s %9s  %s" Group Arc Least Worst "Worst arc"]
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] excess arc
  lappend lines [format "%-22s %-6s %+9.2f %+9.2f  %s" [lrange $group 0 2] [lindex $group 3] [dict get $least $group] $excess $arc]
}
set report $views/derate_$corner.rpt
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join [lrange $lines end-[dict size $worst] end] \n]
if {$over} { error "$over of $compared arcs are optimistic by more than $bound ps, see $report" }
puts "Derated models checked on $compared arcs, written to $report in [expr {[clock seconds] - $start}] s"
