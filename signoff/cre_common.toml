# Cantaloupe-CRE sign-off settings that every release shares

include = "signoff/cre.limits.toml"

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

# From release 1.1 the pattern also takes in the 32 bits of status_word_retire_stalls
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
