# Cantaloupe-CRE sign-off configuration

include = "signoff/cre.limits.toml"
design = "design.json"

[vars]
build = "build/cre"

[files]
synth = "$build/synth/cre_top.v"
odb = "$build/final/cre_top.odb"
gds = "$build/final/cre_top.gds"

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
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement, so the chains and the scan outputs first appear in the layout"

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
