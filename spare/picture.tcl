# Layout picture with the spare groups

source [file join [file dirname [info script]] .. flow scripts common.tcl]
read_db $build/final/cre_top.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width 640
set scale [expr {double($width) / [$die dx]}]

# Save the die exactly, without the supply nets
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width $width -area [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/spare_layout.png

# Write a box in pixels around each spare group, for the picture's overlay
set boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group] || [string match *_fill_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict size $boxes]} { error "no spare group in $build/final/cre_top.odb" }
set out [open $reports/spare_groups.draw w]
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  set left [expr {int(($x0 - [$die xMin]) * $scale) - 2}]
  set right [expr {int(($x1 - [$die xMin]) * $scale) + 2}]
  set top [expr {int(([$die yMax] - $y1) * $scale) - 2}]
  set bottom [expr {int(([$die yMax] - $y0) * $scale) + 2}]
  puts $out "rectangle $left,$top $right,$bottom"
}
close $out
puts "Picture and [dict size $boxes] group boxes written to $reports"
