# Genil-PSYNC at 125 MHz (core_clk 8.0 ns, ctl_clk 16.0 ns), the grade at
# which the layout is made
include = ["signoff/psync_125.limits.toml", "signoff/psync.sources.toml", "signoff/psync.common.toml"]
design = "design_125.json"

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
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/psync_shift.sdc"]
vars = { CORE_PERIOD = "8.0" }

# Workload power after the correlator's power recovery, from the derivation
# in the plan, section Release 1.2: power recovery in the correlator
[[goal]]
figure = "power_mw"
max = 30.0
