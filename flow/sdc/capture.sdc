# Scan capture
set sca_mode capture

# Test mode puts every flop on core_clk and opens the AXI clock gate.
set_case_analysis 1 [get_ports test_mode]

# Capture cycles run with scan enable low.
set_case_analysis 0 [get_ports scan_en]
