# Router check around the spare groups

source [file join [file dirname [info script]] .. flow scripts common.tcl]
set start [clock seconds]
set_thread_count $::env(THREADS)
set database $::env(CHECK_DB)
set boxes_file $::env(CHECK_BOXES)
set report $::env(CHECK_REPORT)

# Load the database and take the windows from the spares, or from the file of an earlier check
read_db $database
set block [ord::get_db_block]
if {[file exists $boxes_file]} {
  set in [open $boxes_file]
  set boxes [read $in]
  close $in
} else {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $boxes]} { error "no spare group in $database" }
  set out [open $boxes_file w]
  puts $out $boxes
  close $out
}

# Check the wires in and around every group
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set markers 0
set out [open $report w]
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  set file $report.$group
  file delete $file
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -output_file $file
  puts $out "window $group $box"
  if {[file exists $file]} {
    set in [open $file]
    set text [read $in]
    close $in
    file delete $file
    puts -nonewline $out $text
    incr markers [regexp -all -line {^\s*violation type:} $text]
  }
}
close $out
puts "Route check of $database: [dict size $boxes] windows, $markers markers, in [expr {[clock seconds] - $start}] s"
