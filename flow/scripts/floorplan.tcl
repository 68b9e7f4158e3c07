# Floorplan

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]

# Load the design
read_physical
read_timing
read_verilog $build/synth/cre_top.v
link_design cre_top
set_dont_use $dont_use_cells
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum the cell area as it will be after the scan swap
set cell_area 0.0
set channel_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  foreach pattern $channel_cells {
    if {[string match $pattern [$inst getName]]} {
      set channel_area [expr {$channel_area + $area}]
      break
    }
  }
}
set north_area [expr {$cell_area - $channel_area}]

# Check the macro set against the plan of two banks of four
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set slots {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "unexpected macro [$inst getName] of [[$inst getMaster] getName]"
  }
  lassign [macro_slot $inst] bank band
  if {[dict exists $slots $bank,$band]} { error "two macros at bank $bank band $band" }
  dict set slots $bank,$band $inst
}
set bands [expr {[llength $macros] / 2}]
for {set bank 0} {$bank < 2} {incr bank} {
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $slots $bank,$band]} { error "no macro at bank $bank band $band" }
  }
}
set band_pitch [expr {$macro_pitch_rows * $row_height}]
set stack_height [expr {($bands - 1) * $band_pitch + $macro_height}]
puts [format "Cells %.1f um2 after the scan swap (channel %.1f, north %.1f), %d macros %.1f um2" \
  $cell_area $channel_area $north_area [llength $macros] $macro_area]

# Size the core, with taps estimated from the rows they will stand in
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu) / $dbu}]
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
  set core_width [expr {round(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
  set rows [expr {int($core_height / $row_height)}]
  set taps [expr {$rows * (2 + int($core_width / (2.0 * $tap_distance)) + 1)}]
}
set core_area [expr {$core_width * $core_height}]

# Size the north strip and the column halos so that every region starts at the core density
set north_height [expr {$north_area / ($core_utilization * $core_width)}]
set column_height [expr {$core_height - $north_height}]
if {$column_height < $stack_height + $macro_top_halo_min} {
  puts [format "Warning: the north strip needs %.2f um but only %.2f um lie above the columns at this aspect" \
    $north_height [expr {$core_height - $stack_height - $macro_top_halo_min}]]
}
set column_height [expr {max($column_height, $stack_height + $macro_top_halo_min)}]
set column_height [expr {ceil($column_height / $row_height) * $row_height}]
set top_halo [expr {$column_height - $stack_height}]
set column_width [expr {$macro_area / 2.0 / ($core_utilization * $column_height)}]
set side_halo [expr {max($column_width - $macro_width, $macro_halo_min)}]
set side_halo [expr {ceil($side_halo / $site_width) * $site_width}]
set column_width [expr {$macro_width + $side_halo}]
set channel_width [expr {$core_width - 2 * $column_width}]
if {$channel_width <= 0} { error "no room between the macro columns" }
puts [format "Core %.3f x %.3f um, columns %.3f x %.3f um (side halo %.3f, top halo %.3f), channel %.3f um, north strip %.3f um" \
  $core_width $core_height $column_width $column_height $side_halo $top_halo $channel_width [expr {$core_height - $column_height}]]

# Create the die, core, rows and tracks
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $core_margin}]
set die_height [expr {$y1 + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macros flush with the core edges, bank 0 mirrored so that its pins face east
set halo_side [expr {round($side_halo * $dbu)}]
set halo_top [expr {round($top_halo * $dbu)}]
dict for {slot inst} $slots {
  lassign [split $slot ,] bank band
  set y [expr {$y0 + $band * $band_pitch}]
  if {$bank == 0} {
    set x $x0
    set orient MY
  } else {
    set x [expr {$x1 - $macro_width}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error "[$inst getName] moved to ([$box xMin], [$box yMin]) from ($x, $y)"
  }
  # Give the halo both sides, because odb sorts the edges of a one-sided halo; the outer side lies beyond the core
  $inst setHalo $halo_side $halo_top $halo_side $halo_top 0
}

# Check that the macros are legal
set core [$block getCoreArea]
set placed {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % round($row_height * $dbu) != 0} {
    error "[$inst getName] is off the row grid"
  }
  foreach other $placed {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
puts "Macros: [llength $macros] placed, legal"

# Cut the rows around the macros and insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $side_halo -halo_width_y $top_halo

# Read the data pin levels from the macro, since the pins and slices follow them
lassign [pin_span $macro rdata_out*] read_low read_high
set read_row [expr {int(floor($read_low / $row_height))}]

# Place a bus edge-on at the given y positions
proc place_bus {pins layer side positions size} {
  global die_width die_height
  foreach pin $pins position $positions {
    switch $side {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# List port names by pattern, buses in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend group [list [regsub {\[[0-9]+\]$} $name {}] $bit $name]
      }
    }
    if {![llength $group]} { error "no port matches $pattern" }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $group]] { lappend names [lindex $entry 2] }
  }
  return $names
}

# Spread pins evenly between two coordinates
proc spread {count low high} {
  set step [expr {($high - $low) / double($count)}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} { lappend positions [expr {$low + ($i + 0.5) * $step}] }
  return $positions
}

# Set band pins level with their register rows, on M6 across the macro columns
set horizontal_size [list $pin_depth 0.032]
foreach side {west east} ports [list $west_band_ports $east_band_ports] {
  set pins [port_names $ports]
  if {[llength $pins] != 32 * $bands} { error "$ports has [llength $pins] bits, not [expr {32 * $bands}]" }
  for {set band 0} {$band < $bands} {incr band} {
    set positions {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend positions [expr {$y0 + ($band * $macro_pitch_rows + $read_row + $bit + 0.5) * $row_height}]
    }
    place_bus [lrange $pins [expr {32 * $band}] [expr {32 * $band + 31}]] M6 $side $positions $horizontal_size
  }
}

# Set the handshake and header pins in the north strip, on M4
set strip_low [expr {$y0 + $column_height + 1.0}]
set strip_high [expr {$y1 - 1.0}]
set pins [port_names $west_north_ports]
place_bus $pins M4 west [spread [llength $pins] $strip_low $strip_high] [list $pin_depth 0.024]
set pins [port_names $east_north_ports]
set middle [expr {($strip_low + $strip_high) / 2}]
place_bus $pins M4 east [spread [llength $pins] [expr {$middle - 1}] [expr {$middle + 1}]] [list $pin_depth 0.024]

# Set the register port and fabric clock pins on the north edge, on M5
set pins [port_names $north_ports]
place_bus $pins M5 north [spread [llength $pins] [expr {$x0 + 1.0}] [expr {$x1 - 1.0}]] [list 0.024 $pin_depth]

# Set the core clock at the SW corner on M7, and the test and reset pins along the channel on M5
place_bus $corner_clock M7 south [list [expr {$x0 + 1.0}]] [list 0.032 $pin_depth]
set pins [port_names $south_ports]
place_bus $pins M5 south [spread [llength $pins] [expr {$x0 + $column_width}] [expr {$x1 - $column_width}]] [list 0.024 $pin_depth]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 0.3
# Keep the M8 straps at 0.544 um, because each stacked via from M5 leaves an M6 pad as tall as the
# M8 strap is wide, and M6 allows at most 0.64 um vertically (rule M6.W.2)
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the stacked cuts to 80 nm, because the default array breaks the V6 and V7 spacing rules
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Swap the flops for scan flops and connect their supplies
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect
check_supply_pins

# Report utilization and the starting density of each region
source [file join [file dirname [info script]] regions.tcl]
report_regions $reports/floorplan_regions.rpt

check_constraints
write_db $db_dir/2_floorplan.odb
puts "Floorplan written in [expr {[clock seconds] - $start}] s"
