# Cantaloupe-CRE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 39,000 cells after the first synthesis at LANES = 8; ceiling at twice that
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 2.0

# scan shift clocks, listed first so that shift is never held to the functional periods
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

# core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# fabric clock, 500 MHz, asynchronous to the core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# receive port, link layer across the die
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# retire port, adjacent vector unit
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan chains at 200 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# sustained top-8 traffic, retire reads included
[[goal]]
figure = "bench_beats_per_kcycle"
min = 850

# one beat per cycle without contention
[[goal]]
figure = "bench_uncontended_beats_per_kcycle"
min = 1000

# outline at RTL freeze, 96.66 x 161.46 um at 52% starting utilization and about 1.7:1
[[goal]]
figure = "die_area_um2"
max = 15700
