# Kopernik-SCA, level sca: sign-off configuration, functional workload
include = ["signoff/sca.limits.toml", "signoff/sca.common.toml"]

# Power from the workload run's full-scale span (the bench prints its bounds)
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Project faults
[[fault]]
patch = "tests/faults/sram_1p_stuck_read_bit.patch"
fails = "bench:run/test=mbist_axi"

[[fault]]
patch = "tests/faults/store_macro_5_stuck_read_bit.patch"
fails = "bench:run/test=mbist_tdr"

[[fault]]
patch = "tests/faults/analysis_history_stuck_read_bit.patch"
fails = "bench:run/test=mbist_tdr"
