# Functional patch on the release database

source [file join flow scripts common.tcl]
source [file join flow scripts cts_tree.tcl]
set start [clock seconds]
set release $::env(ECO_START)

# Load the release's final database without its fill, which the final stage puts back
read_db $release
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record the place of every start cell
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# Track the netlist changes for incremental routing
global_route -start_incremental

set new_cells {}
set removed_cells {}
set touched_nets {}
set sweep_nets {}

# Copy the changed cones and swap the new flops to scan flops
source eco/patch_cones.tcl
write_db $db_dir/1_cones.odb
puts "Patch: cones done at [expr {[clock seconds] - $start}] s"

# Stitch the new flops into the chains and the scan-enable tree
source eco/patch_scan.tcl
write_db $db_dir/2_scan.odb
puts "Patch: scan done at [expr {[clock seconds] - $start}] s"

# Hang the new flops and gate on the clock tree
source eco/patch_clock.tcl
global_connect
write_db $db_dir/3_clock.odb
puts "Patch: clock done at [expr {[clock seconds] - $start}] s"

# Join the module levels that the database lacks into the cell name
# A new cell below a module instance that the start database does not hold (the new counter's
# cre_clock_gate) cannot be found by its path when parasitics are read, so its nets would
# stay partly annotated.
set modules {}
foreach module [$block getModInsts] { dict set modules [$module getHierarchicalName] 1 }
foreach name [dict keys $new_cells] {
  set parts [split $name /]
  set depth [expr {[llength $parts] - 1}]
  while {$depth > 0 && ![dict exists $modules [join [lrange $parts 0 [expr {$depth - 1}]] /]]} { incr depth -1 }
  if {$depth == [llength $parts] - 1} continue
  set leaf [join [lrange $parts $depth end] _]
  set renamed [expr {$depth > 0 ? "[join [lrange $parts 0 [expr {$depth - 1}]] /]/$leaf" : $leaf}]
  if {[$block findInst $renamed] ne "NULL"} { error "cannot rename $name: $renamed exists" }
  [db_inst $name] rename $renamed
  dict unset new_cells $name
  dict set new_cells $renamed 1
  puts "Patch: $name renamed $renamed"
}

# Place the new cells
source eco/patch_place.tcl
check_supply_pins
write_db $db_dir/4_place.odb
puts "Patch: placement done at [expr {[clock seconds] - $start}] s"

# Route the changed nets
source eco/patch_route.tcl
write_db $db_dir/5_route.odb

# List the added and removed cells for the report
set out [open $reports/eco_cells.txt w]
foreach name [lsort [dict keys $new_cells]] { puts $out "added\t$name\t[[[db_inst $name] getMaster] getName]" }
foreach name [lsort [dict keys $removed_cells]] { puts $out "removed\t$name" }
close $out
puts "Patch: [dict size $new_cells] cells added, [dict size $removed_cells] removed, written in [expr {[clock seconds] - $start}] s"
