include = "signoff/psync.limits.toml"
design = "design.json"

[files]
synth = "build/synth/psync.v"
def = "build/final/psync.def"
gds = "build/final/psync.gds"

[[mode]]
name = "func"
sdc = ["constraints/psync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psync_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"
