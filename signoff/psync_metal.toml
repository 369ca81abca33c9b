# Genil-PSYNC release 1.6 at 117.5 MHz: STATUS bit 5 with the correlator
# stopped, made as a metal-only change on release 1.5's routed database.
# Same limits, modes and constraints as psync; the RTL and testbench are
# the patched copy that make builds under build/metal/src.
include = [
  "signoff/psync.limits.toml",
  "signoff/psync.sources.toml",
  "signoff/psync.common.toml",
  "signoff/psync_metal.frozen.toml",
]
design = "build/metal/design.json"

[vars]
layout = "build/metal/final/psync"

[files]
synth = "build/metal/synth/psync.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/psync_func.sdc"]
vars = { CORE_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/psync_shift.sdc"]
vars = { CORE_PERIOD = "8.51" }

# The frozen table is written by the change's layout stage (make
# metal-frozen) and must equal the one that the build just wrote.
[[rebuilt]]
committed = "signoff/psync_metal.frozen.toml"
built = "build/metal/layout/frozen.toml"

# A metal-only change: no cell of release 1.5 is added, moved or removed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Workload power, from the derivation in the plan, section Release 1.2:
# power recovery in the correlator
[[goal]]
figure = "power_mw"
max = 30.0
