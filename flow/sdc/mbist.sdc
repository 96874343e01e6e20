# Memory BIST at speed
set sca_mode mbist

# MBIST runs on the functional clocks, with test logic out of the way.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is held low outside shift.
set_case_analysis 0 [get_ports scan_en]

# The controller holds BIST_EN high for the whole run.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]
