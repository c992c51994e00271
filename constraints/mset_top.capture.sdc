# =============================================================================
# mset_top.capture.sdc : top level, scan capture mode
# =============================================================================

set clk_period  40.0
set hclk_period 40.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is low in the capture cycle, so every flop takes its
# functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode stays on from shift, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The resets are timed as inputs of both clocks in this mode alone.
set ::capture_resets 1
source constraints/mset_top.common.sdc
unset ::capture_resets
