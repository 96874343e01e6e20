# Scan shift at 100 MHz
set sca_mode shift

# Test mode puts every flop on core_clk. scan_en stays free, so that its
# reach to every SE and TE pin and to the group gates is timed.
set_case_analysis 1 [get_ports test_mode]
