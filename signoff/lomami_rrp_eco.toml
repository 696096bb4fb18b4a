include = ["signoff/lomami_rrp.limits.toml", "signoff/lomami_rrp.sources.toml"]
design = "design.json"
# About 160,000 cells after the tree, flat: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/lomami_rrp_eco/results/1_2_yosys.v"
odb = "build/lomami_rrp_eco/results/6_final.odb"
gds = "build/lomami_rrp_eco/results/6_final.gds"

# FROZEN
[frozen]
start = "build/lomami_rrp_eco/results/base.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "u_buffer.u_arbiter.ack_age[0]$_SDFF_PN0_",
  "u_buffer.u_arbiter.ack_age[1]$_SDFF_PN0_",
  "u_buffer.u_arbiter.ack_age[2]$_SDFF_PN0_",
  "u_buffer.u_arbiter.ack_age[3]$_SDFF_PN0_",
  "u_buffer.u_arbiter.atomic_age[0]$_SDFF_PN0_",
  "u_buffer.u_arbiter.atomic_age[1]$_SDFF_PN0_",
  "u_buffer.u_arbiter.atomic_age[2]$_SDFF_PN0_",
  "u_buffer.u_arbiter.atomic_age[3]$_SDFF_PN0_",
]
reason = "the ECO revision of the write arbiter adds the two header age counters and their grant gates to the routed database: the macros, pins, grid and every base cell keep their places, the age registers join an existing clock leaf (hence the exceptions), and only new and touched nets are rerouted, on M2 to M7"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/lomami_rrp.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lomami_rrp.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL reserves the scan ports and ties scan_out low; synthesis puts scan_en on the scan flops and clock gates, and the chains are stitched after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]",
  "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]",
  "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]",
  "req_data[63]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]",
  "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]",
  "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]",
  "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]",
  "req_data[127]",
]
reason = "reserved bits of the request descriptor, which the interface note says are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike and treats BUSY as IDLE, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every register is a 32-bit word and any other size ends with ERROR, so the byte offset is not decoded"

# RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released on its own clock by a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode hands each reset pin past its synchronizer to the logic, where the tester drives it as data on its own clock"

# CONFIGURATION HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request"]
reason = "four-phase command request, a level held until the synchronized acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ready", "u_config.acknowledge", "u_config.busy", "u_config.irq_toggle"]
reason = "core ready, the command acknowledge and busy levels, and one toggle for each interrupt event, all sampled by the fabric side"

[[crossing]]
scheme = "qualified"
from = ["u_config.command_op", "u_config.command_addr", "u_config.command_data"]
reason = "command registers, held while the request is high and copied by the core once its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_config.result"]
reason = "command result, held by the core while the acknowledge is high and copied by the fabric side once its synchronized acknowledge has risen"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "rrp_ahb_slave"
text = ["default: begin"]
reason = "the transfer state has six named codes in three bits, and reset and every transition assign a named code, so the two spare codes never occur"

[[coverage.exclude]]
module = "rrp_config_core"
text = ["default: begin"]
reason = "the handshake state has six named codes in three bits, and reset and every transition assign a named code, so the two spare codes never occur"

[[coverage.exclude]]
module = "rrp_replay_lookup"
text = ["default: begin"]
reason = "the lookup state has six named codes in three bits, and reset and every transition assign a named code, so the two spare codes never occur"

[[coverage.exclude]]
module = "rrp_atomic_unit"
text = ["default: begin"]
reason = "the log-write state has three named codes in two bits, and reset and every transition assign a named code, so the spare code never occurs"
