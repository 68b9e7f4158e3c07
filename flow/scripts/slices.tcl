# Register slices

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sort flops, single-input cells and other logic
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm SI] ne "NULL"}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Flops whose D pin is reached from a net through at most depth levels of logic
proc flops_after {net depth} {
  set found {}
  set frontier [list $net]
  set seen [dict create $net 1]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} { dict set found $inst 1 }
        } elseif {[is_logic $inst] && $level < $depth} {
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            set out [$output getNet]
            if {$out ne "NULL" && ![dict exists $seen $out]} {
              dict set seen $out 1
              lappend next $out
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# Flop that drives a net directly or through buffers and inverters
proc flop_before {net} {
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    if {![is_repeater $inst]} { return "" }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

# Flops in the combinational fan-in of a flop's D pin
proc flops_before {flop} {
  set found {}
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} { return {} }
  set stack [list $net]
  set seen [dict create $net 1]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        dict set found $inst 1
      } elseif {[is_logic $inst]} {
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} continue
          set in [$input getNet]
          if {$in ne "NULL" && ![dict exists $seen $in]} {
            dict set seen $in 1
            lappend stack $in
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Register name and bit of a flop
proc register_of {inst} {
  set name [regsub {\$.*$} [$inst getName] {}]
  if {[regexp {^(.*)\\?\[([0-9]+)\\?\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name 0]
}

# Bit of a bus member pin, such as rdata_out[12]
proc pin_bit {name} {
  if {![regexp {\[([0-9]+)\]$} $name -> bit]} { error "$name is no bus bit" }
  return $bit
}

# Find the macros by bank and band
set slots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [macro_slot $inst] bank band
  dict set slots $bank,$band $inst
}
set bands [expr {[dict size $slots] / 2}]
set lanes [expr {2 * $bands}]

# Find the input register from the rx_data port bits
set role {}
foreach bterm [$block getBTerms] {
  if {![string match {rx_data\[*} [$bterm getName]]} continue
  set bit [pin_bit [$bterm getName]]
  foreach flop [flops_after [$bterm getNet] 3] {
    dict set role $flop [list input [expr {$bit / 32}] [expr {$bit % 32}] west]
  }
}

# Find the output register behind the tx_data port bits
foreach bterm [$block getBTerms] {
  if {![string match {tx_data\[*} [$bterm getName]]} continue
  set bit [pin_bit [$bterm getName]]
  set flop [flop_before [$bterm getNet]]
  if {$flop eq ""} { error "no register drives [$bterm getName]" }
  dict set role $flop [list output [expr {$bit / 32}] [expr {$bit % 32}] east]
}

# Find the read registers after the macros' read data and the write registers before their write data
dict for {slot macro} $slots {
  lassign [split $slot ,] bank band
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[string match rdata_out* $pin]} {
      set bit [pin_bit $pin]
      set lane [expr {2 * $band + $bit / 32}]
      foreach flop [flops_after $net 4] {
        if {![dict exists $role $flop]} { dict set role $flop [list read $lane [expr {$bit % 32}] centre] }
      }
    } elseif {[string match wdata_in* $pin]} {
      set bit [pin_bit $pin]
      set lane [expr {2 * $band + $bit / 32}]
      set flop [flop_before $net]
      if {$flop eq ""} { error "no register drives [$macro getName]/$pin" }
      if {![dict exists $role $flop]} {
        dict set role $flop [list write $lane [expr {$bit % 32}] [expr {$bank == 0 ? "west" : "east"}]]
      }
    }
  }
}

# Collect the lane pipeline flops by lane
set lane_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $role $inst] || ![is_flop $inst]} continue
  if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} { dict lappend lane_flops $lane $inst }
}

# Order each lane's registers by pipeline depth, counting from the flops outside the lane
set stage {}
set read_fed {}
dict for {lane flops} $lane_flops {
  set members [dict create]
  foreach flop $flops { dict set members $flop 1 }
  set feeds {}
  foreach flop $flops {
    dict set feeds $flop [flops_before $flop]
    foreach source [dict get $feeds $flop] {
      if {[dict exists $role $source] && [lindex [dict get $role $source] 0] eq "read"} { dict set read_fed $flop 1 }
    }
  }
  foreach flop $flops { dict set stage $flop 1 }
  for {set pass 0} {$pass < 16} {incr pass} {
    set changed 0
    foreach flop $flops {
      foreach source [dict get $feeds $flop] {
        if {$source eq $flop || ![dict exists $members $source]} continue
        set depth [expr {[dict get $stage $source] + 1}]
        if {$depth > [dict get $stage $flop] && $depth <= 16} {
          dict set stage $flop $depth
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
}

# Build the columns of each band, the stages before the read data west of the read registers and the later ones between the write registers
proc stage_columns {flops} {
  global slice_rows
  set entries {}
  foreach flop $flops { lappend entries [list {*}[register_of $flop] $flop] }
  set ordered [lmap entry [lsort -index 0 [lsort -index 1 -integer $entries]] { lindex $entry 2 }]
  set columns {}
  for {set i 0} {$i < [llength $ordered]} {incr i $slice_rows} {
    lappend columns [lrange $ordered $i [expr {$i + $slice_rows - 1}]]
  }
  return $columns
}

set plan {}
set groups {}
for {set band 0} {$band < $bands} {incr band} {
  foreach group {input output read write} { dict set plan $band $group {} }
  dict set plan $band early {}
  dict set plan $band late {}
}
dict for {flop entry} $role {
  lassign $entry kind index bit side
  set band [expr {$kind in {input output} ? $index : $index / 2}]
  set lane_slot [expr {$kind in {input output} ? 0 : $index % 2}]
  dict lappend groups [list $band $kind $side $lane_slot] [list $bit $flop]
}
dict for {key members} $groups {
  lassign $key band kind side lane_slot
  set column [lmap entry [lsort -index 0 -integer $members] { lindex $entry 1 }]
  for {set i 0} {$i < [llength $column]} {incr i $slice_rows} {
    dict set plan $band $kind [concat [dict get $plan $band $kind] [list [list $side $lane_slot [lrange $column $i [expr {$i + $slice_rows - 1}]]]]]
  }
}
dict for {lane flops} $lane_flops {
  set band [expr {$lane / 2}]
  set first_read 99
  foreach flop $flops {
    if {[dict exists $read_fed $flop]} { set first_read [expr {min($first_read, [dict get $stage $flop])}] }
  }
  set by_stage {}
  foreach flop $flops { dict lappend by_stage [dict get $stage $flop] $flop }
  foreach depth [lsort -integer [dict keys $by_stage]] {
    set group [expr {$depth < $first_read ? "early" : "late"}]
    foreach column [stage_columns [dict get $by_stage $depth]] {
      dict set plan $band $group [concat [dict get $plan $band $group] [list [list $depth [expr {$lane % 2}] $column]]]
    }
  }
}

# Record the free stretches of every row around taps and end caps
set rows {}
foreach row [$block getRows] { dict lappend rows [[$row getBBox] yMin] $row }
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put a flop at the first free site at or beyond x in the row at y, searching in the given direction
proc place_bit {flop x y direction} {
  global rows taken block
  set candidates [lsort -integer [lmap key [dict keys $rows] { if {$key <= $y} { set key } else continue }]]
  if {![llength $candidates]} { error "no row below [$flop getName]" }
  set row_y [lindex $candidates end]
  set row_x0 ""
  set row_x1 ""
  set orient ""
  set site_width 0
  foreach row [dict get $rows $row_y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set row_x0 [$box xMin]
      set row_x1 [$box xMax]
      set orient [$row getOrient]
      set site_width [[$row getSite] getWidth]
    }
  }
  if {$row_x0 eq ""} { error "no row under [$flop getName] at ($x, $y)" }
  # Keep room for the strongest scan flop, since repair can upsize a fixed flop into its neighbour
  set width [[$flop getMaster] getWidth]
  set strongest [[ord::get_db] findMaster [regsub {x[0-9]_} [[$flop getMaster] getName] {x4_}]]
  if {$strongest ne "NULL"} { set width [expr {max($width, [$strongest getWidth])}] }
  set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
  set busy [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  for {set step 0} {$step < 200} {incr step} {
    set clear [expr {$x >= $row_x0 && $x + $width <= $row_x1}]
    foreach span $busy {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { set clear 0; break }
    }
    if {$clear} break
    set x [expr {$x + $direction * $site_width}]
  }
  if {!$clear} { error "no free site for [$flop getName] near ($x, $y)" }
  $flop setOrient $orient
  $flop setLocation $x $row_y
  $flop setPlacementStatus FIRM
  dict lappend taken $row_y [list $x [expr {$x + $width}]]
}

# Place one column bottom-up from a row, at x, and log each bit
proc place_column {flops x first_row kind band lane} {
  global row_pitch out
  set direction [expr {$x > $::channel_middle ? -1 : 1}]
  set row 0
  foreach flop $flops {
    set y [expr {$first_row + $row * $row_pitch}]
    place_bit $flop $x $y $direction
    set box [$flop getBBox]
    puts $out [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%s" [$flop getName] $kind $band $lane \
      [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] [$flop getOrient]]
    incr row
  }
}

# Lay out each band, and log the site of every bit
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [expr {round(2.16 * $dbu)}]
set out [open $build/slices.tsv w]
puts $out "# Generated by flow/scripts/slices.tcl from the floorplan database"
puts $out "instance\trole\tband\tlane\tx_um\ty_um\torient"
set placed 0
for {set band 0} {$band < $bands} {incr band} {
  set west [dict get $slots 0,$band]
  set east [dict get $slots 1,$band]
  set west_edge [expr {[[$west getBBox] xMax] + [[$west getTransformedHalo] xMax]}]
  set east_edge [expr {[[$east getBBox] xMin] - [[$east getTransformedHalo] xMin]}]
  set ::channel_middle [expr {($west_edge + $east_edge) / 2}]

  # Find the rows level with the read and write data pins
  set read_low ""
  set write_low ""
  foreach iterm [$west getITerms] {
    set pin [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    if {[string match rdata_out* $pin] && ($read_low eq "" || [$box yMin] < $read_low)} { set read_low [$box yMin] }
    if {[string match wdata_in* $pin] && ($write_low eq "" || [$box yMin] < $write_low)} { set write_low [$box yMin] }
  }
  set read_row [expr {[$core yMin] + (($read_low - [$core yMin]) / $row_pitch) * $row_pitch}]
  set write_row [expr {[$core yMin] + (($write_low - [$core yMin]) / $row_pitch) * $row_pitch}]

  # Set the input register and bank 0's write registers against the west column, and their mirror images east
  set margin [expr {round(0.54 * $dbu)}]
  foreach kind {input write output} {
    foreach column [dict get $plan $band $kind] {
      lassign $column side lane_slot flops
      set offset [expr {$margin + ($kind eq "write" ? $lane_slot : 0) * $column_pitch}]
      set x [expr {$side eq "west" ? $west_edge + $offset : $east_edge - $offset - [[[lindex $flops 0] getMaster] getWidth]}]
      set row [expr {$kind eq "write" ? $write_row : $read_row}]
      place_column $flops $x $row $kind $band [expr {2 * $band + $lane_slot}]
      incr placed [llength $flops]
    }
  }

  # Centre the read registers level with the read data
  set columns [dict get $plan $band read]
  set count [llength $columns]
  set index 0
  foreach column [lsort -index 1 -integer $columns] {
    lassign $column side lane_slot flops
    set x [expr {round($::channel_middle + ($index - $count / 2.0) * $column_pitch)}]
    place_column $flops $x $read_row read $band [expr {2 * $band + $lane_slot}]
    incr placed [llength $flops]
    incr index
  }
  set read_west [expr {round($::channel_middle - ($count / 2.0 + 1) * $column_pitch)}]

  # Spread the early stages between the input and read registers, the late ones between the write registers
  set early_west [expr {$west_edge + $margin + $column_pitch}]
  set late_west [expr {$west_edge + $margin + 2 * $column_pitch}]
  set late_east [expr {$east_edge - $margin - 3 * $column_pitch}]
  foreach group {early late} low [list $early_west $late_west] high [list $read_west $late_east] row [list $read_row $write_row] {
    set columns [lsort -index 0 -integer [dict get $plan $band $group]]
    set count [llength $columns]
    if {!$count} continue
    set step [expr {($high - $low) / double($count)}]
    if {$step < 1.7 * $dbu} { error "band $band has $count $group stage columns in [expr {($high - $low) / $dbu}] um" }
    set index 0
    foreach column $columns {
      lassign $column depth lane_slot flops
      place_column $flops [expr {round($low + ($index + 0.5) * $step)}] $row $group-$depth $band [expr {2 * $band + $lane_slot}]
      incr placed [llength $flops]
      incr index
    }
  }
}
close $out

# Report what each band holds
set summary {}
dict for {flop entry} $role { dict incr summary [lindex $entry 0] }
dict for {lane flops} $lane_flops { dict incr summary lane [llength $flops] }
puts "Slices: $placed flops placed and fixed ([join [lmap {kind count} $summary { string cat "$kind $count" }] {, }]), sites in $build/slices.tsv"
foreach kind {input output read write} {
  if {![dict exists $summary $kind]} { error "no $kind register found for the slices" }
}
