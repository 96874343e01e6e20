# Functional mode
set sca_mode func

# Test logic stays out of the way in functional mode.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is held low outside shift.
set_case_analysis 0 [get_ports scan_en]

# The controller drives BIST_EN from a register, which stays low in this mode.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]
