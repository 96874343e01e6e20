# Kopernik-SCA subchannel aggregator (level sca): the specification's sign-off limits.
# Source: Kopernik-SCA requirements (Targets; Clocks and modes; Floorplan; Function).
# Modes: func, mbist, capture, shift. Clocks: core_clk, axi_clk (gated from core_clk) and its
# forwarded copy axi_aclk, tck.

kind = "block"
kit = "ihp-sg13g2"
cells = 68000                  # ceiling: twice the planned 34,000 placed cells

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25x workload power; static drop scales with current

[routing]
top_layer = "TopMetal1"        # the block routes Metal1 to TopMetal1
top_supply_layer = "TopMetal1" # TopMetal2 is the chip's grid

[timing]
max_delay_ns = 7.0             # no crossing or asynchronous-input bound longer than one core_clk period

# Clocks: periods by mode, since scan shift runs core_clk at 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist", "capture"]
period_ns = 7.0                # 142.86 MHz

[[timing.clock]]
name = ["axi_clk", "axi_aclk"]
modes = ["func", "mbist"]
period_ns = 14.0               # 71.43 MHz, half the core clock; axi_aclk is its forwarded copy

[[timing.clock]]
name = ["shift_g*"]
modes = ["shift"]
period_ns = 40.0               # a scan group shifts on every fourth 100 MHz edge
optional = true                # only where the shift constraints model the groups as clocks

[[timing.clock]]
name = ["tck"]
period_ns = 50.0               # 20 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.21]  # hold, setup

# Ports. Functional budgets hold in func, mbist and capture; in shift every port is a tester port.
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 2.8]          # channelizer, adjacent neighbour

[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 3.5]         # router, across the die

[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist", "capture"]
input_pct = [0.0, 50.0]        # 7.0 ns of the 14.0 ns axi_clk each way
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["tdr_*"]
modes = ["func", "mbist", "capture"]
input_pct = [0.0, 44.0]        # 22 ns of the 50 ns tck each way
output_pct = [0.0, 44.0]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 4.0]          # scan ports, 4.0 ns
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]          # tester ports in test modes, 4.0 ns
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one sample out every cycle, sustained (bench line 'FIGURE samples_per_kcycle N').
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

# Latency port register to port register, beyond the programmed deskew and the banks' frame delay
# (bench line 'FIGURE latency_cycles N')
[[goal]]
figure = "bench_latency_cycles"
max = 64

# Outline fixed at RTL freeze: 53% starting utilisation of the scan netlist and its SRAMs,
# 2:1 east-west, die 2663.52 x 1345.68 um (3,584,246 um2); the bounds allow rounding only
[[goal]]
figure = "die_area_um2"
min = 3580000
max = 3588000
