# Port slack under one set of constraints

source flow/scripts/common.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source $::env(HANDOFF_SOURCE)
set sdc $::env(HANDOFF_SDC)
set views $build/views
puts "Timing $mode at $corner with $sdc ($source)"

# Read the corner's cell and macro views
source $platform/liberty_suppressions.tcl
define_corners $corner
set code [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    if {[llength $files] != 1} { error "expected one $group $vt $code Liberty file, found [llength $files]" }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/$macro_master.lib

# Load the block: the final database as sign-off does, or the hand-off netlist
if {$source eq "project"} {
  read_db $build/final/cre_top.odb
} else {
  if {[file exists /opt/signoff/sdc.tcl]} { error "/opt/signoff is visible to the hand-off session" }
  read_physical
  read_verilog $views/cre_top.v
  link_design cre_top
}
read_spef $views/cre_top_$corner.spef

# Refuse any file that the hand-off constraints source from outside the views
if {$source eq "views"} {
  set allowed [list [file normalize $views] [file normalize [file dirname $sdc]]]
  rename ::source ::source_unguarded
  proc ::source {args} {
    set path [file normalize [lindex $args end]]
    if {[file dirname $path] ni $::allowed} {
      puts "FAIL: $::sdc sources $path, which is not among the views"
      exit 1
    }
    uplevel 1 [list ::source_unguarded {*}$args]
  }
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# Worst setup and hold slack through each port
set ports {
  rx_hdr_valid rx_data_valid {rx_data[0]} {rx_data[127]} rx_hdr_ready rx_data_ready
  tx_ready tx_valid {tx_data[0]} {tx_data[127]}
  ahb_hsel {ahb_hwdata[0]} ahb_hreadyout {ahb_hrdata[0]}
  {scan_in[0]} {scan_in[7]} {scan_out[0]} {scan_out[7]} scan_en
}
set out [open $::env(HANDOFF_OUT) w]
foreach name $ports {
  set port [get_ports $name]
  if {$port eq ""} { error "no port $name" }
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set slack ""
    foreach path [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} { set slack $value }
    }
    set figure [expr {$slack eq "" ? "none" : [format %.4f $slack]}]
    puts $out "$name\t$side\t$figure"
    puts [format "  %-16s %s %10s" $name $side $figure]
  }
}
close $out
