# Cantaloupe-CRE release 1.1 sign-off configuration

include = "signoff/cre.limits.toml"
design = "eco/design.json"

[vars]
build = "build/eco"
start = "build/cre"

# The synthesis netlist is the patched RTL's, which equiv proves the layout against
[files]
synth = "$build/synth/cre_top.v"
odb = "$build/final/cre_top.odb"
gds = "$build/final/cre_top.gds"

# Release 1.0 as routed
[frozen]
start = "$start/final/cre_top.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Read selection of the register port that the copied cone replaces, removed as it then drove nothing
  "u_ahb_regs._258_", "u_ahb_regs._259_", "u_ahb_regs._263_", "u_ahb_regs._267_", "u_ahb_regs._268_", "u_ahb_regs._271_",
  "u_ahb_regs._272_", "u_ahb_regs._276_", "u_ahb_regs._277_", "u_ahb_regs._280_", "u_ahb_regs._281_", "u_ahb_regs._284_",
  "u_ahb_regs._285_", "u_ahb_regs._288_", "u_ahb_regs._289_", "u_ahb_regs._292_", "u_ahb_regs._293_", "u_ahb_regs._297_",
  "u_ahb_regs._300_", "u_ahb_regs._301_", "u_ahb_regs._305_", "u_ahb_regs._306_", "u_ahb_regs._307_", "u_ahb_regs._308_",
  "u_ahb_regs._309_", "u_ahb_regs._310_", "u_ahb_regs._311_", "u_ahb_regs._313_", "u_ahb_regs._314_", "u_ahb_regs._315_",
  "u_ahb_regs._316_", "u_ahb_regs._317_", "u_ahb_regs._318_", "u_ahb_regs._319_", "u_ahb_regs._320_", "u_ahb_regs._321_",
  "u_ahb_regs._322_", "u_ahb_regs._323_", "u_ahb_regs._324_", "u_ahb_regs._325_", "u_ahb_regs._326_", "u_ahb_regs._327_",
  "u_ahb_regs._328_", "u_ahb_regs._329_", "u_ahb_regs._330_", "u_ahb_regs._331_", "u_ahb_regs._332_", "u_ahb_regs._338_",
  "u_ahb_regs._343_", "u_ahb_regs._344_", "u_ahb_regs._345_", "u_ahb_regs._346_", "u_ahb_regs._347_", "u_ahb_regs._348_",
  "u_ahb_regs._349_", "u_ahb_regs._350_", "u_ahb_regs._351_", "u_ahb_regs._352_", "u_ahb_regs._353_", "u_ahb_regs._354_",
  "u_ahb_regs._355_", "u_ahb_regs._356_", "u_ahb_regs._357_", "u_ahb_regs._358_", "u_ahb_regs._359_", "u_ahb_regs._360_",
  "u_ahb_regs._361_", "u_ahb_regs._362_", "u_ahb_regs._363_", "u_ahb_regs._364_", "u_ahb_regs._429_", "u_ahb_regs._477_",
  "u_ahb_regs._485_", "u_ahb_regs._488_", "u_ahb_regs._491_", "u_ahb_regs._494_", "u_ahb_regs._497_", "u_ahb_regs._500_",
  "u_ahb_regs._503_", "u_ahb_regs._520_", "u_ahb_regs._521_", "u_ahb_regs._526_", "u_ahb_regs._527_", "u_ahb_regs._530_",
  "u_ahb_regs._531_", "u_ahb_regs._534_", "u_ahb_regs._535_",
  # Drivers upsized by the slew repair, which legalization then shifted
  "u_fabric_reset._3_", "u_stats._358_",
  # New counter, status-word and snapshot flops, the counter's clock gate and the leaf buffers of the three gates
  "u_stats.retire_stalls*", "u_stats.u_retire_stalls_gate*", "u_cdc.status_word_retire_stalls*",
  "u_cdc.snapshot_retire_stalls*", "*_eco_leaf_*",
]
reason = "the RETIRE_STALLS change replaces the register port's read selection by a copied cone, so the old selection gates are removed; the slew repair upsizes two drivers whose loads grew, and legalization moves them; the 96 new flops hang on the status-word and snapshot gates and on the counter's own gate through leaf buffers of their own"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

# Scan ports in func, where a scan flop still times its scan input; the chain ends get the
# share of the period that the specification gives them in shift (2000 of 5000 ps)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan enable in shift, with the share of the period that the chain ends have (2000 of 5000 ps)
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Ports without a budget of their own: clocks, resets, the scan enable in func, and the functional ports in shift
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Window macros, which the kit ships with a typical view alone
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
model = ["sim/fakeregfile_128x64.sv"]

[macro.lib]
slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement, and the ECO stitches its new flops onto the chains, so the chains and the scan outputs first appear in the layout"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "each reset pin is asynchronous and reaches only the two-stage reset synchronizer of its own clock"

# Crossing handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge"]
reason = "four-phase request and acknowledge of the two crossings, each through a two-stage cre_sync in the receiving domain"

# The pattern takes in the 32 bits of status_word_retire_stalls that release 1.1 adds
[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_word_*", "u_cdc.status_word_*"]
reason = "held words, loaded only while request and acknowledge are both low and captured by a clock gate that the synchronized request opens"

# Core reset into the fabric domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset"]
to = ["u_cdc.u_core_reset_sync.stage1"]
reason = "the core's internal reset, synchronized into hclk to clear the snapshot valid bit"

# Functional inputs in shift, which the shift SDC leaves untimed
[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["rx_*", "tx_ready", "ahb_*"]
reason = "the tester holds the receive, retire and register-port inputs steady during the whole test, and their capture paths are timed at the functional periods in func"

# Ports that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
         "rx_hdr_data[28]", "rx_hdr_data[29]", "rx_hdr_data[30]", "rx_hdr_data[31]"]
reason = "every access is a 32-bit word access, so the byte address and size are ignored, as are the sequential transfer type, the write data above the widest register and the header's spare field"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register port answers every transfer with OKAY"

# Faults that the own checks must catch on the ECO's database
[[fault]]
name = "eco_scan_chain_cut"
build = "BUILD=$build python3 tests/faults/plant.py scan_cut"
command = "BUILD=$build bash scripts/scan_flush.sh"
says = "scan_flush: FAIL"
needs = ["$build/final/cre_top.odb", "$build/final/cre_top.v"]

[[fault]]
name = "eco_unloaded_inverter"
build = "BUILD=$build python3 tests/faults/plant.py unloaded"
command = "BUILD=$build python3 scripts/check_loads.py"
says = "check_loads: FAIL"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "eco_slow_clock_tap"
build = "BUILD=$build python3 tests/faults/plant.py slow_tap"
command = "BUILD=$build python3 scripts/check_clocks.py $build/final/cre_top.odb --report $build/reports/check_clocks.rpt"
says = "clock-path slew"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "eco_tx_valid_reset_tied_off"
build = "BUILD=$build python3 tests/faults/plant.py tx_valid_reset"
command = "BUILD=$build bash scripts/xcheck_netlist.sh"
says = "xcheck_netlist: FAIL"
needs = ["$build/final/cre_top.v"]

# Hand-off views of release 1.1, committed and rebuilt by make eco-views
[[rebuilt]]
committed = "views/cre_top.lef"
built = "$build/views/cre_top.lef"

[[rebuilt]]
committed = "views/cre_top_*.lib"
built = "$build/views/cre_top_*.lib"

[[rebuilt]]
committed = "views/cre_top_*.sdc"
built = "$build/views/cre_top_*_*.sdc"

# ECO size
[[goal]]
figure = "cells_added"
max = 600

# Only the two resized drivers that [frozen] names may move. The frozen placement check,
# which fails on any other moved start cell, is the guard that names them.
[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 2000
