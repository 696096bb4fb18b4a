include = [
  "signoff/lomami_rrp.limits.toml",
  "signoff/lomami_rrp.sources.toml",
  "signoff/lomami_rrp.common.toml",
]
design = "design.json"

# A run on another build folder names it with -D results=FOLDER.
[vars]
results = "build/lomami_rrp/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
