# =============================================================================
# place_repair_post.tcl : chain removal after placement repair
# =============================================================================

source $::env(FLOW_COMMON)/rebuffer_chains.tcl
repair_without_chains
detailed_placement
estimate_parasitics -placement
report_wns
report_tns
