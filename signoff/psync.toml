# Genil-PSYNC at 117.5 MHz (core_clk 8.51 ns, ctl_clk 17.02 ns), signed off
# on the layout made at the 125 MHz grade
include = ["signoff/psync.limits.toml", "signoff/psync.sources.toml", "signoff/psync.common.toml"]
design = "design.json"

[vars]
layout = "build/final/psync"

[files]
synth = "build/synth/psync.v"
def = "$layout.def"
gds = "$layout.gds"

# Each mode's SDC takes the core period from CORE_PERIOD and derives the rest.
[[mode]]
name = "func"
sdc = ["constraints/psync_func.sdc"]
vars = { CORE_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/psync_shift.sdc"]
vars = { CORE_PERIOD = "8.51" }

# Workload power after the correlator's power recovery, from the derivation
# in the plan, section Release 1.2: power recovery in the correlator
[[goal]]
figure = "power_mw"
max = 30.0
