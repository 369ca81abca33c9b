include = ["signoff/psync.limits.toml", "signoff/psync.sources.toml", "signoff/psync.common.toml"]
design = "design.json"

[vars]
layout = "build/final/psync"

[files]
synth = "build/synth/psync.v"
def = "$layout.def"
gds = "$layout.gds"

# Workload power after the correlator's power recovery, from the derivation
# in the plan, section Release 1.2: power recovery in the correlator
[[goal]]
figure = "power_mw"
max = 30.0
