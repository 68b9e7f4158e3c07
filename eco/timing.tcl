# Worst slack and scan chains of a final database

source [file join flow scripts common.tcl]
source eco/chains.tcl
set label $::env(ECO_TIMING_LABEL)
set database $::env(ECO_TIMING_DB)
set spef [file rootname $database].spef
if {![file exists $spef]} { error "no parasitics at $spef" }

# Load the database with its extracted parasitics at both corners
read_db $database
read_timing
set ::clock_tree_built 1
read_constraints
foreach corner {ss ff} { read_spef -corner $corner $spef }

# Write the worst setup and hold slack at each corner, and the chain lengths
set lines {}
foreach corner {ss ff} {
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -scenes $corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name [get_property $path endpoint]]] }
    }
    if {$worst eq ""} { error "no $delay path at $corner" }
    lappend lines [format "slack %s %s %s %.1f %s" $label $corner [expr {$delay eq "max" ? "setup" : "hold"}] {*}$worst]
  }
}
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} { lappend lengths [chain_length $index] }
lappend lines "chains $label [join $lengths { }]"
set out [open $reports/eco_timing_$label.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
