# The flow's own mode: capture with scan_en free, so that placement and
# repair see the scan enable tree as well as the capture paths
set sca_mode capture

# Test mode puts every flop on core_clk and opens the AXI clock gate.
set_case_analysis 1 [get_ports test_mode]
