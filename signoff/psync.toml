include = ["signoff/psync.limits.toml", "signoff/psync.sources.toml", "signoff/psync.common.toml"]
design = "design.json"

[vars]
layout = "build/final/psync"

[files]
synth = "build/synth/psync.v"
def = "$layout.def"
gds = "$layout.gds"
