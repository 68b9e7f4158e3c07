# Cantaloupe-CRE release 1.1 sign-off configuration

include = "signoff/cre_common.toml"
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

# The window macro is listed here, not in signoff/cre_common.toml, because the write-port test
# reads it from signoff/cre.toml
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

# Hand-off views of release 1.1, kept in views/release-1.1 and rebuilt by make eco-views
[[rebuilt]]
committed = "views/release-1.1/cre_top.lef"
built = "$build/views/cre_top.lef"

[[rebuilt]]
committed = "views/release-1.1/cre_top_*.lib"
built = "$build/views/cre_top_*.lib"

[[rebuilt]]
committed = "views/release-1.1/cre_top_*.sdc"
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
