# Incremental routing of the changed nets

# Drop the wires of every net on a new cell or with a changed pin
foreach name [dict keys $new_cells] {
  foreach iterm [[db_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
  }
}
if {![dict size $touched_nets]} {
  puts "Route: no net changed, nothing to route"
  return
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}

# Drop the wires of the trunk and H-tree too, as the release's ECO does, because the router
# keeps new wires at the minimum spacing from wide wires that it did not route itself
set trunk 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr trunk
  }
}
puts "Route: $rerouted changed nets and $trunk trunk nets to route"
global_route -end_incremental

# Route the changed nets in detail
set drc_report $reports/eco_patch_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Stop on router markers and open nets
set markers 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
set routed [design_is_routed -verbose]
puts "Route: router markers $markers, all nets routed [expr {$routed ? "yes" : "no"}]"
if {$markers || !$routed} {
  write_db $db_dir/5_route-failed.odb
  error "the patch's routing is not clean, written to $db_dir/5_route-failed.odb"
}
