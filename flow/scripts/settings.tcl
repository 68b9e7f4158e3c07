# Flow settings

# Floorplan
set core_utilization 0.52
set core_aspect 1.7
set core_margin 2.16
set macro_master fakeregfile_128x64
set macro_pitch_rows 128
set macro_halo_min 2.16
set macro_top_halo_min 1.08
set region_tolerance 0.05
set channel_cells {gen_lane* u_window/* u_retire/*}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_depth 0.5
set west_band_ports {rx_data}
set east_band_ports {tx_data}
set west_north_ports {rx_data_valid rx_data_ready rx_hdr_valid rx_hdr_ready rx_hdr_data}
set east_north_ports {tx_valid tx_ready}
set north_ports {ahb_* hclk hresetn}
set south_ports {rst_n scan_en scan_in scan_out}
set corner_clock clk

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 21.6
set m8_width 0.544
set m8_spacing 0.544
set m8_pitch 10.8

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}
set place_density 0.58
set timing_overflows {64 29}
set slice_rows 32

# Scan
set scan_chains 8
set scan_clocks {clk clk clk clk clk clk clk hclk}
set async_ports {rst_n hresetn}
set scan_enable_leaf_fanout 24
set scan_enable_fanout 12
set scan_enable_leaf_cell BUFx4f_ASAP7_75t_L
set scan_enable_branch_cell BUFx12f_ASAP7_75t_L
