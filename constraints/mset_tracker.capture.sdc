# =============================================================================
# mset_tracker.capture.sdc : tracker partition, scan capture mode
# =============================================================================

set clk_period 40.0

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is low in the capture cycle, so every flop takes its
# functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode stays on from shift. Nothing inside the partition reads it.
set_case_analysis 1 [get_ports test_mode]

source constraints/mset_tracker.common.sdc
