# Scan enable tree

set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "no scan_en port" }
set enable_net [$enable_port getNet]

# Collect the scan enables of the scan flops and clock gates behind any buffers
# Timing-driven placement keeps the buffers of its own design repair, which strung scan_en
# through 31 buffers in a chain, so they are removed and the tree below replaces them.
proc enable_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend pins {*}[enable_pins $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

set loads {}
foreach iterm [enable_pins $enable_net] {
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
  lappend loads [list $iterm {*}[centre [$iterm getInst]]]
}
set pin_count [llength $loads]
puts "scan_en: placement's buffers removed, $pin_count pins found"

# Stop on a scan flop or clock gate whose scan enable is elsewhere
set expected 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} { incr expected }
}
if {$pin_count != $expected} { error "scan_en reaches $pin_count of $expected scan enable pins" }

# Place one buffer at the centre of each group of pins, level by level, up to a root buffer
# Each group's pins move to the buffer's output, so the groups of the next level are the
# new buffers' inputs, which still sit on the scan_en net.
proc enable_buffer {name cell x y loads} {
  global block enable_net
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "no master $cell" }
  set output [odb::dbNet_create $block $name]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $enable_net
  [$inst findITerm Y] connect $output
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
  }
  return [list [$inst findITerm A] $x $y]
}

set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set size [expr {$level == 0 ? $scan_enable_leaf_fanout : $scan_enable_fanout}]
  set cell [expr {$level == 0 ? $scan_enable_leaf_cell : $scan_enable_branch_cell}]
  set next {}
  set index 0
  foreach group [split_loads $loads $size] {
    lappend next [enable_buffer scan_en_${level}_$index $cell {*}[group_centre $group] $group]
    incr index
  }
  incr buffers $index
  set loads $next
  incr level
}
enable_buffer scan_en_root $scan_enable_branch_cell {*}[group_centre $loads] $loads
incr buffers
puts "scan_en: $pin_count pins behind $buffers buffers in [expr {$level + 1}] levels"
