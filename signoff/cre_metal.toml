# Cantaloupe-CRE release 1.3 sign-off configuration

include = "signoff/cre_common.toml"
design = "metal/design.json"

[vars]
build = "build/metal"
start = "build/spare"

# The synthesis netlist is the patched RTL's, which equiv proves the layout against
[files]
synth = "$build/synth/cre_top.v"
odb = "$build/final/cre_top.odb"
gds = "$build/final/cre_top.gds"

# Release 1.2 as routed, with every cell of the base layers kept
[frozen]
start = "$start/final/cre_top.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
except = ["spare_g01_sdfhx1_0"]
reason = "the START_LATE flop is a spare scan flop that the fix puts on the hclk leaf of the register port's address registers, so the clock tree gains that one sink"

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
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement, and the ECO of release 1.1 and the fix of release 1.3 stitch their new flops onto the chains, so the chains and the scan outputs first appear in the layout"

# Faults that the own checks must catch on the fix's database
[[fault]]
name = "metal_scan_chain_cut"
build = "BUILD=$build python3 tests/faults/plant.py scan_cut"
command = "BUILD=$build bash scripts/scan_flush.sh"
says = "scan_flush: FAIL"
needs = ["$build/final/cre_top.odb", "$build/final/cre_top.v"]

[[fault]]
name = "metal_unloaded_inverter"
build = "BUILD=$build python3 tests/faults/plant.py unloaded"
command = "BUILD=$build python3 scripts/check_loads.py"
says = "check_loads: FAIL"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "metal_spare_floating_input"
build = "BUILD=$build python3 spare/faults.py spare_floating"
command = "BUILD=$build python3 scripts/check_loads.py"
says = "check_loads: FAIL"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "metal_unused_spare_on_clock_tree"
build = "BUILD=$build python3 spare/faults.py spare_on_tree"
command = "BUILD=$build python3 scripts/check_clocks.py $build/final/cre_top.odb --report $build/reports/check_clocks.rpt --used-spares $build/plan/plan.tsv"
says = "FAIL func 1 spare cells on a clock tree"
needs = ["$build/final/cre_top.odb", "$build/plan/plan.tsv"]

[[fault]]
name = "metal_slow_clock_tap"
build = "BUILD=$build python3 tests/faults/plant.py slow_tap"
command = "BUILD=$build python3 scripts/check_clocks.py $build/final/cre_top.odb --report $build/reports/check_clocks.rpt --used-spares $build/plan/plan.tsv"
says = "clock-path slew"
needs = ["$build/final/cre_top.odb", "$build/plan/plan.tsv"]

[[fault]]
name = "metal_tx_valid_reset_tied_off"
build = "BUILD=$build python3 tests/faults/plant.py tx_valid_reset"
command = "BUILD=$build bash scripts/xcheck_netlist.sh"
says = "xcheck_netlist: FAIL"
needs = ["$build/final/cre_top.v"]

[[fault]]
name = "metal_base_layer_changed"
build = "$PYTHON_EXE metal/masks_fault.py $build/final/cre_top.gds $build/final/cre_top.gds"
command = "$PYTHON_EXE metal/masks.py $start/final/cre_top.gds $build/final/cre_top.gds --top cre_top --out $build/checks/masks_fault.rpt"
says = "masks: FAIL, base layers differ"
needs = ["$build/final/cre_top.gds", "$start/final/cre_top.gds"]

# Hand-off views of release 1.3, committed and rebuilt by make metal-views
[[rebuilt]]
committed = "views/cre_top.lef"
built = "$build/views/cre_top.lef"

[[rebuilt]]
committed = "views/cre_top_*.lib"
built = "$build/views/cre_top_*.lib"

[[rebuilt]]
committed = "views/cre_top_*.sdc"
built = "$build/views/cre_top_*_*.sdc"

# Fix size: spares and metal only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The figure counts every net whose routing differs from release 1.2's: the 15 new nets and the 20
# nets that gain, lose or change a pin (11 functional nets, the clock leaf, the scan enable leaf, the
# chain hop, the cut read bit and five tie nets). One stray rerouted net breaks the bound.
[[goal]]
figure = "nets_rerouted"
max = 35
