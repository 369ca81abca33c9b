# Release 1.1: the loop-settings change, made on the routed database of
# release 1.0. Same limits, modes and constraints; the RTL and testbench are
# the patched copy that make builds under build/eco/src.
include = ["signoff/psync.limits.toml", "signoff/psync.sources.toml", "signoff/psync.common.toml"]
design = "build/eco/design.json"

[vars]
layout = "build/eco/final/psync"

[files]
synth = "build/eco/synth/psync.v"
def = "$layout.def"
gds = "$layout.gds"
