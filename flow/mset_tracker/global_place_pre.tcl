# =============================================================================
# global_place_pre.tcl : before global placement (PRE_GLOBAL_PLACE_TCL)
# =============================================================================

source $::env(PROJECT_ROOT)/flow/mset_tracker/bands.tcl
bands_create
if {$::env(CORRELATOR_FENCE)} {
  correlator_create
}
