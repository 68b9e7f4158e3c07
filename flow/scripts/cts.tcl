# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cts_tree.tcl]
set start [clock seconds]

# Load the placed design
read_db $db_dir/3_place.odb
read_timing
set_dont_use $dont_use_cells
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires as M5, because the platform's clock figure (51 ohm/um) is that of the lowest layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
lassign [cell_summary] placed_cells placed_area placed_slvt

# Find the bands from the bank 0 macros, and the top of the columns
set band_floor {}
set column_top $core_y0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  lassign [macro_slot $inst] bank band
  if {$bank == 0} { dict set band_floor $band [[$inst getBBox] yMin] }
  set column_top [expr {max($column_top, [[$inst getBBox] yMax] + [[$inst getTransformedHalo] yMax])}]
}
set bands [dict size $band_floor]

# Lay out the eight H-tree taps over the core
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set quarter_x [expr {($core_x1 - $core_x0) / 4}]
set quarter_y [expr {($core_y1 - $core_y0) / 4}]
set eighth_y [expr {($core_y1 - $core_y0) / 8}]
set taps {}
foreach side_y {-1 1} {
  foreach side_x {-1 1} {
    foreach step_y {-1 1} {
      lappend taps [list [expr {$centre_x + $side_x * $quarter_x}] \
        [expr {$centre_y + $side_y * $quarter_y + $step_y * $eighth_y}]]
    }
  }
}

# Use clock inverters above the branches, and buffers from the branches down
set entry_cell CKINVDCx12_ASAP7_75t_L
set trunk_cell CKINVDCx20_ASAP7_75t_L
set twig_cell CKINVDCx12_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set leaf_cell BUFx12f_ASAP7_75t_L
set leaf_fanout 16

# Give each macro clock pin its own buffer beside the column
set clk_net [[$block findBTerm clk] getNet]
set branches {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [$macro getTransformedHalo]
  foreach pin {rclk wclk} {
    set iterm [$macro findITerm $pin]
    if {[$iterm getNet] ne $clk_net} { error "[pin_name $iterm] is not on clk" }
    lassign [centre $iterm] x y
    set x [expr {$x > $centre_x ? [$box xMin] - [$halo xMin] - round(1.0 * $dbu) : [$box xMax] + [$halo xMax] + round(1.0 * $dbu)}]
    set name [string map {/u_macro {}} [$macro getName]]_$pin
    set output [clock_net $name]
    $iterm disconnect
    set buffer [clock_buffer ${name}_buffer $branch_cell $x $y $clk_net $output]
    $iterm connect $output
    lappend branches [list [$buffer findITerm A] clk macro]
  }
}

# Build the other branches of clk, from the clock gates and the free registers of each tap
set clone_span [expr {round(20.0 * $dbu)}]
build_gates $clk_net clk
build_free $clk_net clk nearest_tap

# Place the trunk from the entry beside the bank 0 column up to the centre row and across to the centre
lassign [entry_point {*}[pin_centre clk]] entry_x entry_y
# Keep trunk segments to about 60 um, because a 106 um segment partly on M4 left 98 ps of slew
# at the root inverter's input at SS, over the 75 ps clock-path limit.
set trunk_step [expr {60.0 * $dbu}]
set rise [expr {abs($centre_y - $entry_y)}]
set run [expr {abs($centre_x - $entry_x)}]
set segments [expr {int(ceil(($rise + $run) / $trunk_step))}]

# Keep the count of inverters to every branch even: the trunk, three H-tree levels, the tap and the twig
if {($segments + 1 + 4 + 1) % 2} { incr segments }
set net $clk_net
set trunk_nets {}
for {set k 0} {$k <= $segments} {incr k} {
  set distance [expr {($rise + $run) * $k / double($segments)}]
  if {$distance <= $rise} {
    set x $entry_x
    set y [expr {$entry_y + ($centre_y > $entry_y ? 1 : -1) * $distance}]
  } else {
    set x [expr {$entry_x + ($centre_x > $entry_x ? 1 : -1) * ($distance - $rise)}]
    set y $centre_y
  }
  set name [expr {$k == $segments ? "clk_root" : "clk_trunk_$k"}]
  set output [clock_net $name]
  clock_buffer ${name}_buffer [expr {$k == 0 ? $entry_cell : $trunk_cell}] $x $y $net $output
  lappend trunk_nets $output
  set net $output
}

# Branch the H-tree from the root north and south, east and west, then to one inverter at each tap
# A tap's own inverter drives its tap copies over a short wire. Copies hung on the east and
# west node's long wire got 75 ps of slew at SS.
set htree_nets {}
set tap_parents {}
foreach side_y {-1 1} {
  set y1 [expr {$centre_y + $side_y * $quarter_y}]
  set level1 [clock_net clk_htree_[expr {$side_y < 0 ? "south" : "north"}]]
  clock_buffer [$level1 getName]_buffer $trunk_cell $centre_x $y1 $net $level1
  lappend htree_nets $level1
  foreach side_x {-1 1} {
    set x2 [expr {$centre_x + $side_x * $quarter_x}]
    set level2 [clock_net [$level1 getName]_[expr {$side_x < 0 ? "west" : "east"}]]
    clock_buffer [$level2 getName]_buffer $trunk_cell $x2 $y1 $level1 $level2
    lappend htree_nets $level2
    foreach step_y {-1 1} {
      set level3 [clock_net [$level2 getName]_[expr {$step_y < 0 ? "low" : "high"}]]
      clock_buffer [$level3 getName]_buffer $trunk_cell $x2 [expr {$y1 + $step_y * $eighth_y}] $level2 $level3
      lappend htree_nets $level3
      lappend tap_parents $level3
    }
  }
}

# Give each branch the nearest tap
set tap_loads {}
foreach branch $branches {
  set iterm [lindex $branch 0]
  if {[$iterm getNet] ne $clk_net} continue
  lassign [centre [$iterm getInst]] x y
  dict lappend tap_loads [nearest_tap $x $y] [list $iterm $x $y]
}

# Drive groups of branches through twig inverters, and give a tap a second inverter where it would drive too many twigs
set twig_fanout 8
set tap_fanout 5
set tap_count 0
set twigs 0
dict for {tap loads} $tap_loads {
  lassign [lindex $taps $tap] tap_x tap_y
  set twig_groups [lmap group [split_loads $loads $twig_fanout] { list $group {*}[group_centre $group] }]
  set copy 0
  foreach tap_group [split_loads $twig_groups $tap_fanout] {
    set tap_net [clock_net clk_tap_${tap}_$copy]
    set tap_cell [expr {[llength $tap_group] <= 3 ? $twig_cell : $trunk_cell}]
    clock_buffer [$tap_net getName]_buffer $tap_cell $tap_x $tap_y [lindex $tap_parents $tap] $tap_net
    incr tap_count
    set index 0
    foreach twig $tap_group {
      lassign $twig group x y
      set twig_net [clock_net [$tap_net getName]_twig_$index]
      clock_buffer [$twig_net getName]_buffer $twig_cell $x $y $tap_net $twig_net
      move_loads $group $twig_net
      incr index
      incr twigs
    }
    incr copy
  }
}
puts "clk: trunk of [llength $trunk_nets] inverters, H-tree of [llength $htree_nets] inverters to [llength $taps] taps ($tap_count tap inverters), $twigs twigs"

# Give hclk two inverters from its pin to the centre of its branches in the north strip
set hclk_net [[$block findBTerm hclk] getNet]
build_gates $hclk_net hclk
build_free $hclk_net hclk one_group
set loads {}
foreach branch $branches {
  set iterm [lindex $branch 0]
  if {[$iterm getNet] eq $hclk_net} { lappend loads [list $iterm {*}[centre [$iterm getInst]]] }
}
set hclk_entry [clock_net hclk_entry]
clock_buffer hclk_entry_buffer $trunk_cell {*}[entry_point {*}[pin_centre hclk]] $hclk_net $hclk_entry
set hclk_tap [clock_net hclk_tap]
clock_buffer hclk_tap_buffer $trunk_cell {*}[group_centre $loads] $hclk_entry $hclk_tap
move_loads $loads $hclk_tap
puts "hclk: [llength $loads] branches behind two inverters"
puts "Tree built at [expr {[clock seconds] - $start}] s"

# Propagate the clocks through the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Find the registers that each macro works with
set partners {}
foreach branch $branches {
  lassign $branch iterm clock kind
  if {$kind ne "macro"} continue
  set macro [branch_macro $iterm]
  if {![dict exists $partners $macro]} { dict set partners $macro [macro_partners $macro] }
  if {![llength [dict get $partners $macro]]} { error "no register works with [$macro getName]" }
}

# Pad the early branches and twigs
set pad_cell {twig BUFx12f_ASAP7_75t_L branch BUFx4f_ASAP7_75t_L}
set pad_delay {twig 30.0 branch 26.0}
set pad_count 0
set pad_level {}
set targets {}
set branch_kind {}
foreach branch $branches { dict set branch_kind [lindex $branch 0] [lindex $branch 2] }
balance 10
puts "Tree balanced at [expr {[clock seconds] - $start}] s"

# Legalize the tree, hold its upper levels in place, and balance again
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(clk_trunk|clk_root|clk_htree|clk_tap_[0-9]+_[0-9]+_buffer|hclk_entry|hclk_tap)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
balance 4
detailed_placement
check_placement -verbose

# Route the trunk beyond the entry inverter and the H-tree with wide wires at double spacing.
# The kit's deck forbids even multiples of the minimum width on M4 to M7, so the width is five times the minimum,
# and the pin net keeps the default rule, because a wide wire at the M7 pin breaks its rectangle-only rule.
# M4 stays at its minimum width, because a wide M4 stub leaves notches at the inverters' VIA34 pads
# that break the same rule and trap the detailed router. The wide wires on M5 to M7 take the
# LEF's spacing for wires over the minimum width (0.072 um), because the router held an ECO
# wire to the rule's own spacing beside one of them.
create_ndr -name clock_trunk \
  -width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.12 M6 0.16 M7 0.16 M8 0.04 M9 0.04 Pad 0.04} \
  -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.048 M5 0.072 M6 0.072 M7 0.072 M8 0.04 M9 0.04 Pad 0.04}
foreach net [concat $trunk_nets $htree_nets] { assign_ndr -ndr clock_trunk -net [$net getName] }

# Report each branch against its target
estimate_parasitics -placement
set out [open $reports/cts_branches.rpt w]
puts $out [format "%-5s %-6s %-64s %5s %8s %8s %8s %8s" clock kind branch sinks "root ps" first last target]
foreach branch [lsort -index 1 $branches] {
  lassign $branch iterm clock kind
  lassign [arrival_range [branch_sinks $iterm]] early late
  set target [expr {$kind eq "macro" ? [mean_arrival [dict get $partners [branch_macro $iterm]]] : [dict get $targets $clock]}]
  puts $out [format "%-5s %-6s %-64s %5d %8.1f %8.1f %8.1f %8.1f" $clock $kind [pin_name $iterm] [llength [branch_sinks $iterm]] \
    [get_property [get_pins [pin_name $iterm]] arrival_max_rise] $early $late $target]
}
close $out
lassign [cell_summary] tree_cells tree_area
puts [format "Clock tree: %d cells, %.1f um2, %d of them pads; branches in %s" [expr {$tree_cells - $placed_cells}] \
  [expr {$tree_area - $placed_area}] $pad_count $reports/cts_branches.rpt]
puts "Tree legalized at [expr {[clock seconds] - $start}] s"

# Time with the tree, so that the port delays count from its mean arrival
read_constraints
estimate_parasitics -placement

# Group the paths as at placement
set macro_cells {}
set accept_cells {}
set lane_cells {}
set macro_inputs {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells $name
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {rclk wclk}} {
        lappend macro_inputs [get_pins [pin_name $iterm]]
      }
    }
  } elseif {[$inst findITerm SI] ne "NULL"} {
    if {[regexp {^(u_rx|u_tracker)/} $name]} { lappend accept_cells $name }
    if {[regexp {^gen_lane} $name]} { lappend lane_cells $name }
  }
}
group_path -name ports -from [all_inputs -no_clocks]
group_path -name ports -to [all_outputs]
group_path -name sram_read -from [get_cells $macro_cells]
group_path -name accept -to [get_cells $accept_cells]
group_path -name lanes -to [get_cells $lane_cells]
set path_groups {accept sram_read lanes ports clk hclk}
report_slack "Slack after the tree, before repair (ps)" $reports/cts_slack_before.rpt

# Repair setup and hold in LVT, leaving hold margin
set slvt_cells {*_ASAP7_75t_SL}
set setup_margin 10
set hold_margin 15
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
puts "LVT repair done at [expr {[clock seconds] - $start}] s"

# Allow SLVT only where setup still fails, then repair hold again in LVT
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_margin
  puts "SLVT repair done at [expr {[clock seconds] - $start}] s"
}

# Legalize the repaired cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check that the slice registers stayed on their sites
set in [open $build/slices.tsv]
set moved 0
set checked 0
set furthest 0.0
foreach line [split [read $in] \n] {
  if {$line eq "" || [string match #* $line] || [string match instance* $line]} continue
  lassign [split $line \t] name role band lane x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "slice register $name is missing" }
  lassign [$inst getLocation] at_x at_y
  set distance [expr {hypot($at_x / double($dbu) - $x, $at_y / double($dbu) - $y)}]
  set furthest [expr {max($furthest, $distance)}]
  incr checked
  if {$distance > 2.0} {
    incr moved
    if {$moved <= 10} { puts "  $name is [format %.2f $distance] um from its site" }
  }
}
close $in
if {!$checked} { error "no slice register listed in $build/slices.tsv" }
puts [format "Slices: %d registers checked, %d more than 2 um from their sites, furthest %.2f um" $checked $moved $furthest]
if {$moved} { error "$moved slice registers left their sites" }

# Check supplies and constraints on the final netlist
global_connect
check_supply_pins
check_constraints

# Report slack by group, and the growth of the design
report_slack "Slack after repair (ps)" $reports/cts_slack.rpt
lassign [cell_summary] cells area slvt
set growth [format "Cells %d placed, %d with the tree, %d repaired (%+.1f%%); area %.1f, %.1f, %.1f um2 (%+.1f%%); SLVT %d cells, %.1f%%" \
  $placed_cells $tree_cells $cells [expr {100.0 * ($cells - $placed_cells) / $placed_cells}] \
  $placed_area $tree_area $area [expr {100.0 * ($area - $placed_area) / $placed_area}] $slvt [expr {100.0 * $slvt / $cells}]]
puts $growth
set out [open $reports/cts_slack.rpt a]
puts $out $growth
close $out
if {$slvt > 0.28 * $cells} { error "SLVT cells exceed 28% of the cells" }
report_checks -path_delay max -group_path_count 1 -scenes ss -format full_clock_expanded > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 1 -scenes ff -format full_clock_expanded >> $reports/cts_paths.rpt

# Write the database
write_db $db_dir/4_cts.odb
puts "Clock tree stage written in [expr {[clock seconds] - $start}] s"
