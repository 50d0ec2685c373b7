include = "signoff/cfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cfe_mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds the test inputs low"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
