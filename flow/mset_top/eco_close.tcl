# =============================================================================
# eco_close.tcl : finish the top's routed repair from its first routing
# =============================================================================

# The stage's own antenna round after detailed routing (eco.tcl) put 37
# diodes in and the router then stalled at 18 violations on top-r12, as on
# top-r11 (22 to 46). This takes the database that eco.tcl saved after its
# first, clean detailed routing (5_4_eco_routed.odb), fills it and writes
# it as the stage's result, with its timing in the log; the antenna nets
# that remain stay open.

source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once, from the project's SDC: read over the
# flow's written SDC, the port delays' reference pins were set twice, and
# the timer crashed in seeding those delays (two runs of top-r12).
set none [open $::env(RESULTS_DIR)/5_4_eco_none.sdc w]
close $none
load_design 5_4_eco_routed.odb 5_4_eco_none.sdc
source $::env(FLOW_COMMON)/repair_modes.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's
# patches: top-r12's first sign-off found 9,920 minimum-area markers on a
# database written after it.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
extract_corners 5_4_eco_after
report_state "after routing"
report_clock_sinks "after routing" typ $::env(ECO_CLOCK_SLEW_TARGET)

