# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "no scan_en port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each DFFHQN by the SDFH of the same drive and flavour
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend skipped "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  if {![dict exists $nets QN]} {
    set net [odb::dbNet_create $block "${name}_qn"]
    dict set nets QN $net
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $enable_net
  # Loop SI back to the flop's own output, which keeps the net local until the chains are stitched
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Stop on sequential cells that have no scan twin, other than clock gates
set plain {}
foreach entry $skipped {
  if {![string match "*(ICG*" $entry]} { lappend plain $entry }
}
if {[llength $plain]} {
  puts [join [lrange $plain 0 9] \n]
  error "[llength $plain] flops have no scan twin"
}
puts "Scan swap: $swapped flops now SDFH, [expr {[llength $skipped] - [llength $plain]}] clock gates kept"
