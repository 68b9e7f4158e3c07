# Cantaloupe-CRE release 1.2 sign-off configuration

include = "signoff/cre_common.toml"
design = "eco/design.json"

[vars]
build = "build/spare"
start = "build/eco"

# The spares change no logic, so equiv proves the layout against release 1.1's synthesis netlist
[files]
synth = "$start/synth/cre_top.v"
odb = "$build/final/cre_top.odb"
gds = "$build/final/cre_top.gds"

# Release 1.1 as routed
[frozen]
start = "$start/final/cre_top.odb"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare groups add their spares, tie cells, tie nets and the fillers that close the gaps beside them, all named spare_gNN_; the fill that they displace is not a start cell to the placement check"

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
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement, and the ECO of release 1.1 stitches its new flops onto the chains, so the chains and the scan outputs first appear in the layout"

# Faults that the own checks must catch on the spares' database
[[fault]]
name = "spare_scan_chain_cut"
build = "BUILD=$build python3 tests/faults/plant.py scan_cut"
command = "BUILD=$build bash scripts/scan_flush.sh"
says = "scan_flush: FAIL"
needs = ["$build/final/cre_top.odb", "$build/final/cre_top.v"]

[[fault]]
name = "spare_unloaded_inverter"
build = "BUILD=$build python3 tests/faults/plant.py unloaded"
command = "BUILD=$build python3 scripts/check_loads.py"
says = "check_loads: FAIL"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "spare_floating_input"
build = "BUILD=$build python3 spare/faults.py spare_floating"
command = "BUILD=$build python3 scripts/check_loads.py"
says = "check_loads: FAIL"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "spare_flop_on_clock_tree"
build = "BUILD=$build python3 spare/faults.py spare_on_tree"
command = "BUILD=$build python3 scripts/check_clocks.py $build/final/cre_top.odb --report $build/reports/check_clocks.rpt"
says = "FAIL func 1 spare cells on a clock tree"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "spare_slow_clock_tap"
build = "BUILD=$build python3 tests/faults/plant.py slow_tap"
command = "BUILD=$build python3 scripts/check_clocks.py $build/final/cre_top.odb --report $build/reports/check_clocks.rpt"
says = "clock-path slew"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "spare_tx_valid_reset_tied_off"
build = "BUILD=$build python3 tests/faults/plant.py tx_valid_reset"
command = "BUILD=$build bash scripts/xcheck_netlist.sh"
says = "xcheck_netlist: FAIL"
needs = ["$build/final/cre_top.v"]

# Hand-off views of release 1.2, kept in views/release-1.2 and rebuilt by make spare-views
[[rebuilt]]
committed = "views/release-1.2/cre_top.lef"
built = "$build/views/cre_top.lef"

[[rebuilt]]
committed = "views/release-1.2/cre_top_*.lib"
built = "$build/views/cre_top_*.lib"

[[rebuilt]]
committed = "views/release-1.2/cre_top_*.sdc"
built = "$build/views/cre_top_*_*.sdc"

# ECO size: the spares and their tie cells alone, with no start cell changed
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Each of the 80 tie nets counts as rerouted, as it is new, so one rerouted start net breaks the bound
[[goal]]
figure = "nets_rerouted"
max = 80
