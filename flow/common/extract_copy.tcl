# =============================================================================
# extract_copy.tcl : extraction of a database copy at each corner
# =============================================================================

# Run by extract_corners_apart (eco_procs.tcl) with EXTRACT_DB and
# EXTRACT_STEM; writes RESULTS_DIR/STEM_CORNER.spef with the calibration of
# extract_corners.
read_db $::env(EXTRACT_DB)
foreach layer {Via1 Via2 Via3 Via4} {
  [[ord::get_db_tech] findLayer $layer] setResistance 20.0
}
define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STEM)_$corner.spef
}
