# Scan shift mode constraints

# Units
set_units -time ps -capacitance fF

# Core clock
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
set hclk_period 5000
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

# Scan chains on clk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 2000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 2000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# Scan chain on hclk
set_input_delay {*}$hclk_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[7]}]

# Scan enable
# The tester drives scan_en like a chain input, so it gets the same 2000 ps of the period
# outside the block. It is timed against both clocks, so that the scan flops and clock gates
# of each chain check setup and hold against their own clock. Its clk budget into hclk
# registers, and the hclk budget into clk registers, fall under the crossing bounds below.
set_input_delay {*}$clk_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]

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

# Functional ports
# Keep the functional budgets so that every port has its clock, but leave the paths untimed
# in shift. The tester holds them steady for the whole test, and their capture paths are
# timed at the functional periods in func.
set_false_path -from [concat $rx_inputs $tx_inputs $ahb_inputs]
set_false_path -to [concat $rx_outputs $tx_outputs $ahb_outputs]

# Reset inputs
# Bound each asynchronous reset pin to one period of its own clock and drop its hold check,
# because it reaches only the first stage of that clock's reset synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk and hclk
# Bound every path between the two clocks to one period of the receiving clock and drop its
# hold check. No chain holds flops of both clocks, so only functional crossings remain, and
# the receiver captures a held word two of its own cycles after the synchronized request.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
