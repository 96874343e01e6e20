# Kopernik-SCA, level sca: sign-off configuration of the implementation
include = "signoff/sca.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final/sca.odb"
gds = "build/flow/final/sca.gds"

# Modes, each read with its own case analysis
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "flow/sdc/sca.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc", "flow/sdc/sca.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc", "flow/sdc/sca.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc", "flow/sdc/sca.sdc"]

# Kit macros, by master
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# Power from the workload run's full-scale span (the bench prints its bounds)
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Project faults
[[fault]]
patch = "tests/faults/sram_1p_stuck_read_bit.patch"
fails = "bench:run/test=mbist_axi"
