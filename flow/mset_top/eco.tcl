# =============================================================================
# eco.tcl : top level repair on the routed database
# =============================================================================

# Repair with extracted parasitics on the routed top, then routing again.
# The stage reads 5_3_fillcell.odb, which still holds the global-route
# guides, and writes 5_4_eco.odb; the partition abstract is then read back
# and the grid vias checked as after the stock routing (mset_top.mk).
#
# Order of the round: extraction at each corner, diodes for the nets whose
# loaded detailed routes break the antenna rule, clock registers over the
# slew target moved to a buffer of their own, drivers over a slew or
# capacitance limit sized up, electrical repair, setup in functional and in
# capture mode, hold with the scan controls free, legalisation, global and
# detailed routing of the changed nets only, and one antenna round on the
# detailed routes if any is left.

source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once, from the project's SDC: read over the
# flow's written SDC, the port delays' reference pins were set twice, and
# the timer crashed in seeding those delays (two runs of top-r12).
set none [open $::env(RESULTS_DIR)/5_4_eco_none.sdc w]
close $none
load_design 5_3_fillcell.odb 5_4_eco_none.sdc
source $::env(FLOW_COMMON)/repair_modes.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

extract_corners 5_4_eco_before
report_state "routed, before repair"
set clock_target $::env(ECO_CLOCK_SLEW_TARGET)
set over [report_clock_sinks "routed, before repair" typ $clock_target]

if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout}
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before [net_pins $block]
set locations [cell_locations]

remove_fillers

# Diodes for the nets whose detailed routes, as loaded, break the antenna
# rule. Their guides stay, so the routes that follow take much the same
# layers; a repair after detailed routing had restarted the router at
# 2,886 violations and stalled at 53 (top-r11, first attempt of this stage).
source $::env(FLOW_COMMON)/release_clock_branch.tcl
utl::info FLW 683 "[check_antennas] antenna nets on the loaded routes"
repair_antennas -iterations 1 -allow_congestion

set_global_routing_layer_adjustment Metal2-TopMetal1 0.05
set_routing_layers -signal Metal2-TopMetal1
global_route -start_incremental

set split [split_clock_leaves $over]
utl::info FLW 664 "$split clock leaf nets split"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
strengthen_drivers [electrical_violators]
repair_electrical
repair_setup_held $::env(ECO_SETUP_MARGIN)
repair_setup_test_mode $::env(ECO_SETUP_MARGIN)
repair_hold_free $::env(ECO_HOLD_MARGIN)
report_rebuffer_runs "routed repair"

legalise_changed $locations
check_placement -verbose
global_connect

set after [net_pins $block]
set changed 0
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  incr changed
}
utl::info FLW 665 "$changed nets changed"

destroy_signal_wires
global_route -end_incremental -allow_congestion
report_state "repaired, global-route guides"

if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
  exit
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set route_args [route_arguments 5_4_eco]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

# Antenna rounds after detailed routing (ECO_ANTENNA_ROUNDS). On top-r12 a
# round put 37 diodes in and the router then stalled at 18 violations after
# 20 iterations (top-r11: 22 to 46), so the top takes none and its diodes
# come from the loaded routes' check above.
set rounds 0
while {$rounds < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# After
# -----------------------------------------------------------------------------

# The database is written before the extraction, which drops the router's
# patches: top-r12's first sign-off found 9,920 minimum-area markers on a
# database written after it.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
extract_corners 5_4_eco_after
report_state "after routing"
report_clock_sinks "after routing" typ $clock_target

