# Worst paths by group

source [file join [file dirname [info script]] common.tcl]
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
if {$mode ni {func shift}} { error "PATHS_MODE is $mode, not func or shift" }
if {$corner ni {ss ff}} { error "PATHS_CORNER is $corner, not ss or ff" }
set spef $build/views/cre_top_$corner.spef
foreach file [list $build/final/cre_top.odb $spef] {
  if {![file exists $file]} { error "missing $file" }
}

# Load the final database, one corner and its extracted parasitics
read_db $build/final/cre_top.odb
source $platform/liberty_suppressions.tcl
set code [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    if {[llength $files] != 1} { error "expected one $group $vt $code Liberty file, found [llength $files]" }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/$macro_master.lib
read_spef $spef

# Read the mode's sign-off constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/cre_$mode.sdc
read_spef $spef

# Sort the registers into the design's groups
set block [ord::get_db_block]
set macros {}
set accept {}
set lanes {}
set mux {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $name
  } elseif {[$inst findITerm SI] ne "NULL"} {
    if {[regexp {^(u_rx|u_tracker)/} $name]} { lappend accept $name }
    if {[regexp {^gen_lane} $name]} { lappend lanes $name }
  }
}
set clk_ports [get_ports {rx_* tx_*}]
set groups [list \
  "SRAM read into the bank mux" [list -from [get_cells $macros]] \
  "accept decision and ready" [list -to [get_cells $accept]] \
  "accumulate stages" [list -to [get_cells $lanes]] \
  "receive port in" [list -from [get_ports -filter "direction == input" rx_*]] \
  "receive port out" [list -to [get_ports -filter "direction == output" rx_*]] \
  "retire port in" [list -from [get_ports -filter "direction == input" tx_*]] \
  "retire port out" [list -to [get_ports -filter "direction == output" tx_*]] \
  "register port" [list -through [get_ports ahb_*]] \
  "crossing clk to hclk" [list -from [get_clocks clk] -to [get_clocks hclk]] \
  "crossing hclk to clk" [list -from [get_clocks hclk] -to [get_clocks clk]] \
  "scan enable" [list -from [get_ports scan_en]] \
  "scan in" [list -from [get_ports scan_in*]] \
  "scan out" [list -to [get_ports scan_out*]] \
  "all" {}]

# Report each group's worst setup at SS and worst hold at FF
set side [expr {$corner eq "ss" ? "max" : "min"}]
set kind [expr {$corner eq "ss" ? "setup" : "hold"}]
set table $reports/paths_${mode}_$corner.rpt
set details $reports/paths_${mode}_${corner}_full.rpt
file delete $details
set out [open $table w]
puts $out [format "%-30s %10s  %-48s %s" group "$kind ps" from to]
foreach {title arguments} $groups {
  set paths [find_timing_paths {*}$arguments -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    puts $out [format "%-30s %10s" $title "untimed"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    puts $out [format "%-30s %10s" $title "unconstrained"]
    continue
  }
  puts $out [format "%-30s %10.1f  %-48s %s" $title $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set stream [open $details a]
  puts $stream "### $title"
  close $stream
  tee -quiet -append -file $details [list report_checks {*}$arguments -path_delay $side -group_path_count 1 \
    -format full_clock_expanded -digits 1]
}
close $out
puts "Worst $kind by group in $mode at $corner"
set in [open $table]
puts [read $in]
close $in
