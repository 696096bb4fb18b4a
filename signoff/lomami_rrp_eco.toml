include = [
  "signoff/lomami_rrp.limits.toml",
  "signoff/lomami_rrp.sources.toml",
  "signoff/lomami_rrp.common.toml",
]
# The patched copy of the RTL and bench that make eco-src writes, with its paths from the root.
design = "build/eco/src/signoff_design.json"

# A run on another ECO folder names it with -D results=FOLDER.
[vars]
results = "build/lomami_rrp_eco/results"

# The ECO's netlist is proved against the patched RTL synthesized by make eco-synth.
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# FROZEN
# base.odb is the routed base database that the ECO stage started from. The stage locks every base
# cell while it places the new ones, so no base cell may move. The ECO's eight age registers join
# existing clock leaves, so they are the clock tree's only new sinks. V7 to M9 carry only the grid.
[frozen]
start = "$results/base.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_buffer.u_arbiter.ack_age*", "u_buffer.u_arbiter.atomic_age*"]
reason = "the ECO adds four age registers for each header source, clocked from existing leaf buffers"
