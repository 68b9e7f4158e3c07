# Functional mode constraints

# Units
set_units -time ps -capacitance fF

# Core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
set hclk_period 2000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock-path slew
# Every pin of both clock trees, from the clock port through the repeaters and clock gates to
# the register and macro clock pins, is held to 75 ps at every corner. The specification
# derives it from the 60 ps clock-pin slew at the typical corner, scaled by the slow corner's
# delay ratio of 1.25 (see the specification, Clock tree).
set clock_slew_limit 75
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# Scan enable held low in functional mode. The placement and later stages set
# ::cre_scan_en_free to 1 to leave it free, so that shift paths get hold repair too.
if {![info exists ::cre_scan_en_free] || !$::cre_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the window macros to 10%, because the kit ships only their typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Receive port
set rx_inputs [get_ports -filter "direction == input" rx_*]
set rx_outputs [get_ports -filter "direction == output" rx_*]
set_input_delay {*}$clk_outside -max 600 $rx_inputs
set_input_delay {*}$clk_outside -min 0 $rx_inputs
set_output_delay {*}$clk_outside -max 600 $rx_outputs
set_output_delay {*}$clk_outside -min 0 $rx_outputs

# Retire port
set tx_inputs [get_ports -filter "direction == input" tx_*]
set tx_outputs [get_ports -filter "direction == output" tx_*]
set_input_delay {*}$clk_outside -max 450 $tx_inputs
set_input_delay {*}$clk_outside -min 0 $tx_inputs
set_output_delay {*}$clk_outside -max 450 $tx_outputs
set_output_delay {*}$clk_outside -min 0 $tx_outputs

# AHB-Lite register port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan ports
# A scan flop times its scan input in every mode, so the chain ends are given the share
# of the period that they have in shift (2000 of 5000 ps).
set scan_share 0.4
set clk_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_ports
set_input_delay {*}$clk_outside -min 0 $clk_scan_ports
set_output_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max [expr {$scan_share * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max [expr {$scan_share * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[7]}]

# Scan enable in the flow
# The placement and later stages leave scan_en free, so that its fan-out tree and the shift
# paths are sized and hold-repaired. The shift budget leaves 3000 ps of the 5000 ps period
# inside the block, so the input delay here is each period less 3000 ps (negative), which
# times scan_en exactly as the shift mode does at sign-off.
if {[info exists ::cre_scan_en_free] && $::cre_scan_en_free} {
  set scan_en_inside 3000
  set_input_delay {*}$clk_outside -max [expr {$clk_period - $scan_en_inside}] [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$hclk_outside -max [expr {$hclk_period - $scan_en_inside}] -add_delay [get_ports scan_en]
  set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
}

# Reset inputs
# Bound each asynchronous reset pin to one period of its own clock and drop its hold check,
# because it reaches only the first stage of that clock's reset synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk and hclk
# Bound every path between the asynchronous clocks to one period of the receiving clock and
# drop its hold check. The receiver captures a held word at least two of its own cycles after
# the synchronized request rises, so the word has settled by then.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
