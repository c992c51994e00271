# =============================================================================
# func_timing.tcl : functional-mode timing of a flow database
# =============================================================================

# Reads FUNC_ODB and FUNC_SDC at the slow corner with scan_en and test_mode
# held at 0, as sign-off's functional mode holds them, and writes the
# endpoint list to FUNC_OUT and the three worst paths beside it. Clocks are
# propagated once the tree is built (FUNC_CTS = 1). Parasitics come from
# placement; the flow's own reports leave the scan controls free.

# The flow's wire RC names both of its corners, so both are defined. Only
# the slow corner is reported.
define_corners slow fast
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -corner slow $stdcell/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(FUNC_ODB)

set ::clock_tree_built $::env(FUNC_CTS)
read_sdc $::env(FUNC_SDC)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {$::env(FUNC_CTS)} {
  set_propagated_clock [all_clocks]
}

# The flow's own wire RC, so that the figure is the flow's estimate
source [file dirname [info script]]/../common/layer_rc.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_checks -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end > $::env(FUNC_OUT)
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $::env(FUNC_OUT).paths
