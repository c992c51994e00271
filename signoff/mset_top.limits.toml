# Mayenne-SET top level: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the top's own logic: twice the 11,000-cell estimate
cells = 22000

[limits]
# 2% per rail at 1.25 times the virus power is 1.6% at the virus power,
# shared as 1.35% for the top and 0.25% for the partition
ir_drop_pct = 1.35

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
workload = "test=virus"

[timing]
# Crossings between hclk and clk, and the asynchronous resets
max_delay_ns = 8.333

# Core and AHB-Lite clocks
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "hclk"
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, and scan capture at the shift clock (stuck-at test)
[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "hclk"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# IQ input stream
[[timing.port]]
name      = ["s_iq_*"]
modes     = ["func", "mbist", "shift", "capture"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Strain output stream
[[timing.port]]
name      = ["m_strain_*"]
modes     = ["func", "mbist", "shift", "capture"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Through bus
[[timing.port]]
name      = ["thru_*"]
modes     = ["func", "mbist", "shift", "capture"]
input_ns  = [0.0, 4.6]
output_ns = [0.0, 4.6]

# AHB-Lite and its interrupt
[[timing.port]]
name      = ["h*", "irq"]
modes     = ["func", "mbist", "shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports, 40% of the clock period
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func", "mbist", "shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Throughput: steady-state cycles per line of one partition, four lines at a time,
# and the longest window, both from the power virus run
[[goal]]
figure = "bench_line_cycles"
max    = 8820

[[goal]]
figure = "bench_window_cycles"
max    = 140

# Outline: a 1.4:1 rectangle around the four partitions, their channels and the spine
[[goal]]
figure = "die_area_um2"
max    = 12190000
