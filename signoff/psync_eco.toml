# Release 1.1: the loop-settings change, made on the routed database of
# release 1.0. Same limits, modes and constraints; the RTL and testbench are
# the patched copy that make builds under build/eco/src.
include = [
  "signoff/psync.limits.toml",
  "signoff/psync.sources.toml",
  "signoff/psync.common.toml",
  "signoff/psync_eco.frozen.toml",
]
design = "build/eco/design.json"

[vars]
layout = "build/eco/final/psync"

[files]
synth = "build/eco/synth/psync.v"
def = "$layout.def"
gds = "$layout.gds"

# The frozen check's table is written by the change's layout stage (make
# eco-frozen) and must equal the one that the build just wrote.
[[rebuilt]]
committed = "signoff/psync_eco.frozen.toml"
built = "build/eco/layout/frozen.toml"

# The change's own bounds: no release 1.0 cell moves, and the cells added
# stay near the count derived in the plan (section Change after release 1.0)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 116
