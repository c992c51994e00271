# =============================================================================
# mset_top.common.sdc : top level, shared by every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# SRAM clock offset
# -----------------------------------------------------------------------------

# The buffer macros' clock pins, functional and BIST, must be clocked 0.8 to
# 1.0 ns ahead of the flops at the slow corner, or their inputs (hold 0.85 to
# 0.91 ns) fail hold against a flop's 0.4 ns clock to output. The clock tree
# builds that offset. Until the tree exists it stands here as an ideal
# latency of -0.9 ns.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
  set_clock_latency -0.9 [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ *CLK"]
}

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc budget {clock names input_max output_max {add {}}} {
  set inputs  [get_ports -quiet $names -filter "direction == input"]
  set outputs [get_ports -quiet $names -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $input_max {*}$add $inputs
    set_input_delay {*}$clock -min 0.0 -add_delay $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $output_max {*}$add $outputs
    set_output_delay {*}$clock -min 0.0 -add_delay $outputs
  }
}

# IQ input stream
budget $core {s_iq_*} 3.3 3.3

# Strain output stream
budget $core {m_strain_*} 3.8 3.8

# Through bus, whose far ends are about 1.1 mm away on either side
budget $core {thru_*} 4.6 4.6

# -----------------------------------------------------------------------------
# Fabric clock interfaces
# -----------------------------------------------------------------------------

# AHB-Lite and its interrupt
budget $fabric {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hrdata[*] hresp irq} 4.0 4.0

# -----------------------------------------------------------------------------
# Test port
# -----------------------------------------------------------------------------

# Chains 0 to 18 hold clk flops and chain 19 the hclk flops. The scan
# enable and test mode reach both clocks, 40% of each period.
set core_scan   [expr {0.4 * $clk_period}]
set fabric_scan [expr {0.4 * $hclk_period}]
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
budget $core   $core_chains $core_scan $core_scan
budget $fabric {scan_in[19] scan_out[19]} $fabric_scan $fabric_scan
budget $core   {scan_en test_mode} $core_scan $core_scan
budget $fabric {scan_en test_mode} $fabric_scan $fabric_scan -add_delay

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The AHB reset arrives with the AHB-Lite signals.
budget $fabric {hresetn} 4.0 4.0

# Scan capture (capture_resets, set by the capture SDC alone) bypasses the
# reset synchronizers, so every clear follows its pin. The tester holds both
# resets still around the capture edge, so they are timed as inputs, with
# recovery and removal, against both clocks whose flops they clear. Each
# reset's late arrival stays on its own clock, since on the other clock's
# flops it is a crossing under the bound below, and that bound counts the
# mean clock arrival too. The other clock takes the early arrival alone, for
# removal. rst_n gets 0.5 ns for the same reason: its path to the fabric
# clock's clears (about 2 ns), their recovery time (0.4 ns) and the core
# clock's mean arrival (up to 5.4 ns at the slow corner) leave no more of
# the 8.333 ns bound.
if {[info exists ::capture_resets] && $::capture_resets} {
  budget $core {rst_n} 0.5 0.5
  set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports rst_n]
  set_input_delay {*}$core   -min 0.0 -add_delay [get_ports hresetn]
} else {
  # Both resets are asynchronous at the pins and enter through reset
  # synchronizers in each clock, so they keep only a bound on their delay.
  set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
  if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
    # The flow's hold repair, with test_mode free, must see removal from the
    # reset pins as capture times it, so both pins take capture's early
    # arrival on both clocks. OpenSTA keeps one reference pin for both
    # arrivals on a clock, and a late arrival counted from the mean clock
    # arrival would cut rst_n's bound above by the tree's latency, so the
    # late arrival of rst_n is on an ideal virtual clock instead.
    create_clock -name reset_pin -period $clk_period
    set_input_delay -clock reset_pin -max 0.0 -add_delay [get_ports rst_n]
    set_input_delay {*}$core   -min 0.0 -add_delay [get_ports {rst_n hresetn}]
    set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports rst_n]
  } else {
    # Removal at the synchronizers is not a timed relation for an
    # asynchronous reset.
    set_false_path -hold -from [get_ports {rst_n hresetn}]
  }
}

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------

# Every path between the two clocks ends in a synchronizer or in a register
# that a synchronized handshake enables, so it needs a bounded delay, not a
# relation between unrelated edges.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# As above, from the core clock to the fabric clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold between asynchronous clocks has no meaning; the synchronizers and
# handshakes cover it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# As above, from the core clock to the fabric clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
