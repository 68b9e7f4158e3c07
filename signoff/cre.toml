# Cantaloupe-CRE sign-off configuration

include = "signoff/cre_common.toml"
design = "design.json"

[vars]
build = "build/cre"

[files]
synth = "$build/synth/cre_top.v"
odb = "$build/final/cre_top.odb"
gds = "$build/final/cre_top.gds"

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
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement, so the chains and the scan outputs first appear in the layout"

# Faults that the project's own checks must catch
[[fault]]
name = "tx_valid_without_reset"
patch = "tests/faults/tx_valid_no_reset.patch"
command = "bash scripts/xcheck.sh"
says = "xcheck: FAIL"

[[fault]]
name = "accumulate_ties_to_odd"
patch = "tests/faults/round_ties_odd.patch"
command = "bash tests/lanes/run.sh"
says = "lanes: FAIL"

[[fault]]
name = "ctrl_write_zero_topk"
patch = "tests/faults/ctrl_zero_topk.patch"
command = "bash tests/fabric/run.sh"
says = "FABRIC TEST FAIL"

[[fault]]
name = "scan_chain_cut"
build = "BUILD=$build python3 tests/faults/plant.py scan_cut"
command = "BUILD=$build bash scripts/scan_flush.sh"
says = "scan_flush: FAIL"
needs = ["$build/final/cre_top.odb", "$build/final/cre_top.v"]

[[fault]]
name = "unloaded_inverter"
build = "BUILD=$build python3 tests/faults/plant.py unloaded"
command = "BUILD=$build python3 scripts/check_loads.py"
says = "check_loads: FAIL"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "slice_register_moved"
build = "BUILD=$build python3 tests/faults/plant.py slice"
command = "BUILD=$build python3 scripts/check_slices.py"
says = "check_slices: FAIL"
needs = ["$build/final/cre_top.odb", "$build/slices.tsv"]

[[fault]]
name = "slvt_over_share"
build = "BUILD=$build python3 tests/faults/plant.py slvt"
command = "BUILD=$build python3 scripts/check_vt.py"
says = "check_vt: FAIL"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "weak_clock_tap"
build = "BUILD=$build python3 tests/faults/plant.py weak_tap"
command = "BUILD=$build python3 scripts/check_clocks.py $build/final/cre_top.odb"
says = "FAIL"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "tx_valid_reset_tied_off"
build = "BUILD=$build python3 tests/faults/plant.py tx_valid_reset"
command = "BUILD=$build bash scripts/xcheck_netlist.sh"
says = "xcheck_netlist: FAIL"
needs = ["$build/final/cre_top.v"]

[[fault]]
name = "slow_clock_tap"
build = "BUILD=$build python3 tests/faults/plant.py slow_tap"
command = "BUILD=$build python3 scripts/check_clocks.py $build/final/cre_top.odb"
says = "clock-path slew"
needs = ["$build/final/cre_top.odb"]

[[fault]]
name = "window_write_enable_stuck"
patch = "tests/faults/wen_stuck_bank0_macro0.patch"
command = "bash tests/write_ports/run.sh"
says = "write_ports: FAIL"

# Hand-off views of release 1.0, committed and rebuilt by make views
[[rebuilt]]
committed = "views/release-1.0/cre_top.lef"
built = "$build/views/cre_top.lef"

[[rebuilt]]
committed = "views/release-1.0/cre_top_*.lib"
built = "$build/views/cre_top_*.lib"

[[rebuilt]]
committed = "views/release-1.0/cre_top_*.sdc"
built = "$build/views/cre_top_*_*.sdc"
