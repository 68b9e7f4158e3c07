# Shared stage setup

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD)
set db_dir $::env(DB)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the technology, both cell flavours and the macro
proc read_physical {} {
  global platform macro_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/$macro_master.lef
}

# Load SS and FF views, with the macro's only view in both
proc read_timing {} {
  global lib_dir macro_master platform
  source $platform/liberty_suppressions.tcl
  define_corners ss ff
  foreach corner {ss ff} code {SS FF} {
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
        if {[llength $files] != 1} {
          error "expected one $group $vt $code Liberty file, found [llength $files]"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    # Rename the macro's library for each corner, because one library name can serve only one corner
    set in [open $lib_dir/$macro_master.lib]
    set text [read $in]
    close $in
    set copy $::build/lib/${macro_master}_$corner.lib
    file mkdir [file dirname $copy]
    set out [open $copy w]
    puts -nonewline $out [regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library (\\1_$corner)"]
    close $out
    read_liberty -corner $corner $copy
  }
}

# Read the functional constraints with scan_en left free
proc read_constraints {} {
  set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/cre_func.sdc"}]
  if {![file exists $sdc]} { error "constraints $sdc not found" }
  set ::cre_scan_en_free 1
  puts "Reading $sdc with scan_en free"
  set log $::reports/read_sdc.log
  set failed [catch {tee -quiet -file $log [list read_sdc $sdc]} result]
  set in [open $log]
  set messages [read $in]
  close $in
  puts -nonewline $messages
  if {$failed} { error "$sdc: $result" }
  # Treat every SDC warning as an error, since an unmatched name is only a warning
  set bad [regexp -all -line -inline {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
  if {[llength $bad]} { error "$sdc: [expr {[llength $bad] / 2}] warnings while reading" }
}

# Stop on anything that check_setup reports, except the asynchronous reset pins, which set_max_delay alone bounds
proc check_constraints {} {
  global async_ports
  tee -quiet -variable messages {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
  }
  set category ""
  set problems {}
  set excused 0
  foreach line [split $messages \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> category]} continue
    set item [string trim $line]
    set allowed 0
    if {[string match "input port*missing set_input_delay" $category]} {
      set allowed [expr {$item in $async_ports}]
    } elseif {[string match "unconstrained endpoint*" $category] && ![catch {get_pins $item} pins] && [llength $pins]} {
      set starts [lmap start [get_fanin -to $pins -startpoints_only -flat] { get_full_name $start }]
      set allowed [expr {[llength $starts] > 0}]
      foreach start $starts {
        if {$start ni $async_ports} { set allowed 0 }
      }
    }
    if {$allowed} {
      incr excused
    } else {
      lappend problems "$category: $item"
    }
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    error "check_setup found [llength $problems] unconstrained or unclocked items"
  }
  puts "check_setup: clean, $excused items bounded by set_max_delay from the reset pins"
}

# Stop on a supply pin that is on no supply net
proc check_supply_pins {} {
  set count 0
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  puts "Supply pins: $count, unconnected $open"
  if {$open} { error "$open supply pins are on no supply net" }
  foreach net {VDD VSS} { check_power_grid -net $net }
}

# Name the scan flop that replaces a plain flop, or return an empty string
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R|SRAM)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Lowest and highest y (um, master coordinates) of the macro pins that match a pattern
proc pin_span {master pattern} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {$low eq "" || $y0 < $low} { set low $y0 }
        if {$high eq "" || $y1 > $high} { set high $y1 }
      }
    }
  }
  if {$low eq ""} { error "[$master getName] has no pin matching $pattern" }
  return [list $low $high]
}

# Bank and band of a window macro, from the indices in its instance path
proc macro_slot {inst} {
  set path [string map {\\ {}} [$inst getName]]
  if {![regexp {bank[^0-9/]*([0-9]+)} $path match bank]} {
    error "macro [$inst getName] names no bank"
  }
  set rest [string map [list $match {}] $path]
  set numbers [regexp -all -inline {[0-9]+} $rest]
  if {[llength $numbers] != 1} { error "macro [$inst getName] names no single macro index" }
  return [list $bank [lindex $numbers 0]]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split {iterm x y} loads into groups of at most size, cutting along the longer side
proc split_loads {loads size {count 0}} {
  if {$count == 0} { set count [expr {([llength $loads] + $size - 1) / $size}] }
  if {$count <= 1} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $first / double($count))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size $first] \
    [split_loads [lrange $sorted $cut end] $size [expr {$count - $first}]]]
}

proc group_centre {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]]
}

# Print the worst hold at FF from each group of input ports
proc report_port_hold {stage} {
  foreach {group pattern} {scan_in scan_in* scan_en scan_en rx rx_* tx tx_* ahb ahb_*} {
    set paths [find_timing_paths -from [get_ports $pattern] -path_delay min -sort_by_slack -group_path_count 1 -scenes ff]
    if {![llength $paths]} {
      puts "HOLD $stage $group none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "HOLD %s %s %.1f %s" $stage $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
