# =============================================================================
# eco.tcl : tracker partition repair on the routed database
# =============================================================================

# Sizing and buffering with extracted parasitics on the routed partition.
# Global-route parasitics read the partition's products and CORDIC stages
# over a nanosecond worse than the tree's estimate, so repair waits for
# extraction. Only the nets whose pins changed or moved are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(TRACKER_SDC)
set_propagated_clock [all_clocks]

# The kit's extraction rules are nominal. Timing at the slow corner takes
# their capacitance 12% higher and at the fast corner 12% lower, as
# sign-off does; with the nominal values alone repair read -0.80 ns where
# sign-off read -1.32 ns.
define_process_corner -ext_model_index 0 X
proc extract_corners {stem} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

extract_corners 5_4_eco_before

report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Pins and places of every signal net, to find afterwards the nets whose
# wires no longer fit.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

remove_fillers
source $::env(PROJECT_ROOT)/flow/mset_tracker/route.tcl
global_route -start_incremental
set before [net_pins $block]

# Setup in functional mode, hold with the scan controls free, as at
# global route
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing_helper -hold
detailed_placement
global_connect

set after [net_pins $block]
set touched 0
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 650 "$touched nets to route again"

# The detailed router writes a pin's stub as a path that ends on an
# extended point, and reading such a wire back it joins that point to the
# next path and stops (DRT-1010, non-orthogonal wire), on nets that were
# not touched. Those nets are routed again too.
set stubbed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set extended 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      set extended 1
      break
    }
  }
  if {$extended} {
    odb::dbWire_destroy $wire
    incr stubbed
  }
}
utl::info FLW 651 "$stubbed nets with stub paths to route again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

extract_corners 5_4_eco_after
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
