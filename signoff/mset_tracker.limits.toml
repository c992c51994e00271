# Mayenne-SET tracker partition: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size, corrected after the first synthesis at LAGS = 2: about 48,500
# logic cells (eight 16 x 16 products, four squarers, the quality and fit
# products). Twice that, as a ceiling for synthesis settings.
cells = 97000

[limits]
# 2% per rail at 1.25 times the virus power is 1.6% at the virus power,
# shared as 1.35% for the top and 0.25% for the partition
ir_drop_pct = 0.25

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=virus"

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift, and scan capture at the shift clock (stuck-at test)
[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline: 1.5:1 at 54% starting utilization, with the die margin for pins
[[goal]]
figure = "die_area_um2"
max    = 2344000
