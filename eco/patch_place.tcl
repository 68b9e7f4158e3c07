# Placement of the new cells

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set wanted {}
foreach name [dict keys $new_cells] {
  dict set wanted $name [[db_inst $name] getLocation]
}
puts "Place: [dict size $new_cells] new cells, [llength $locked] start cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization took the new cells from their estimated places
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set furthest {0 -}
dict for {name location} $wanted {
  set spacing [expr {[distance [[db_inst $name] getLocation] $location] / double($dbu)}]
  set total [expr {$total + $spacing}]
  if {$spacing > [lindex $furthest 0]} { set furthest [list $spacing $name] }
}
puts [format "Place: new cells moved %.2f um on average from their estimated places, at most %.2f um (%s)" \
  [expr {[dict size $wanted] ? $total / [dict size $wanted] : 0}] {*}$furthest]

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
    if {$moved <= 10} { puts "  start cell $name moved" }
  }
}
if {$moved} { error "$moved start cells moved in legalization" }
puts "Place: no start cell moved"
