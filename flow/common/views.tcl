# =============================================================================
# views.tcl : block abstract and timing view at one corner
# =============================================================================

# One corner a session: with several loaded, every view gets the slow
# corner's clock to output, which hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Views are timed in functional mode, with the scan controls held. Once the
# tree is built the clocks are propagated, and a routed database is read
# with its extracted parasitics.
set routed [string match *6_final.odb $::env(VIEW_ODB)]
set ::clock_tree_built [expr {$routed || [string match *4_cts.odb $::env(VIEW_ODB)]}]
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed view is timed on its own extraction at its corner. The kit's
# rules are nominal, so capacitance is taken 12% higher at the slow corner
# and 12% lower at the fast one, and a cut of Via1 to Via4 has 20 ohm
# (run record "Wire RC calibrated to sign-off's extraction"). The flow's
# 6_final.spef is the nominal extraction, which gave every corner's view
# the same wires.
if {$routed} {
  foreach layer {Via1 Via2 Via3 Via4} {
    [[ord::get_db_tech] findLayer $layer] setResistance 20.0
  }
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(VIEW_DIR)/${design}_$corner.spef
  read_spef $::env(VIEW_DIR)/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}
# write_timing_model counts a port's driving cell into every arc: the
# clock port's into every clock-to-output arc and every input's check
# margin, the data inputs' into their margins. The level above times its
# own drivers, so the ports are driven ideally here. set_drive 0 does not
# take a driving cell off: with it, the partition's fast view put the
# SDC's sg13g2_buf_4 on the clock port (0.039 ns into 0.105 pF) into every
# clock-to-output arc, and top-r18's sign-off read hold on those views
# 0.042 ns better than flat timing of the same netlists did (-0.006 ns at
# u_strain_buffer/gen_port[1].entry_q[38], fed from u_tracker1). The SDC's
# set_driving_cell is therefore skipped in this session, and counted.
rename set_driving_cell views_set_driving_cell
set ::views_driving_cells 0
proc set_driving_cell {args} {
  incr ::views_driving_cells
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$::views_driving_cells == 0} {
  utl::error FLW 711 "the SDC sets no driving cell; the views' port drive is not known"
}
utl::info FLW 712 "$::views_driving_cells set_driving_cell commands of the SDC skipped: ports driven ideally"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEW_DIR)/${design}_$corner.lib

# An output's arcs are tabled against the load outside the partition, with
# the partition's own wire on that net already in the delay, and the model
# gives the output pin that wire's capacitance as well. The timer at the
# level above adds a driver pin's capacitance to the load it looks the arc
# up with, so that wire was counted twice: top-r13's sign-off read
# u_tracker1's seed_window[2] with 0.0936 pF (0.060 pF of it the pin's) and
# 1.346 ns from the clock pin at the fast corner, where flat timing of the
# same netlists and parasitics read 1.259 ns (hold +0.053 ns against
# -0.021 ns); the table at the outside load alone, 0.0336 pF, gives
# 1.262 ns. Output pins therefore carry no capacitance; inputs keep theirs.
set lib_file $::env(VIEW_DIR)/${design}_$corner.lib
set f [open $lib_file]
set text [read $f]
close $f
set outputs [regsub -all {(direction : output;\s*capacitance : )[0-9.eE+-]+;} $text {\10.0000;} text]
set ports [regexp -all {direction : output;} $text]
if {$outputs == 0 || $outputs != $ports} {
  utl::error FLW 706 "$lib_file: $outputs of $ports output pins' capacitance set to 0"
}

# Every input but rst_n is registered at its pin. rst_n drives the clears of
# the whole partition through its own buffers, whose delay grows with the
# slew at the pin, but the view's arcs do not follow that slew (one written
# with set_input_transition 0.3 ns on rst_n gave the same recovery arc,
# -0.2466 ns at the slow corner). An unlimited slew hid top-r16's recovery miss into u_tracker2: +0.382 ns on
# the views, -0.077 ns flat with 0.82 ns at the pin. The pin therefore
# carries a max_transition, so that the level above repairs the net to it,
# and flat timing covers what is left between that slew and the arcs'.
set reset_slew 0.3
set first [string first {pin("rst_n")} $text]
set last [string first {pin(} $text [expr {$first + 1}]]
set group [string range $text $first [expr {$last - 1}]]
if {$first < 0 || $last < 0 || ![regsub {(direction : input;\s*capacitance : [0-9.]+;)} $group \
      "\\1\n      max_transition : [format %.4f $reset_slew];" group]} {
  utl::error FLW 708 "$lib_file: no pin group of rst_n to limit"
}
set text [string replace $text $first [expr {$last - 1}] $group]

set f [open $lib_file w]
puts -nonewline $f $text
close $f
utl::info FLW 707 "$lib_file: capacitance of $outputs output pins set to 0"
utl::info FLW 710 "$lib_file: max_transition of rst_n $reset_slew ns"

# The abstract blocks the bounding box of the block's shapes on each layer.
# The routing obstructions that the partition's flow draws in its die
# margins (route.tcl) are no layout, and counted as shapes they grew
# tracker-r37's abstract to the whole die, over the margins where the top
# routes beside its partitions: 362 shorts and 4 supply shorts at the
# partitions' edges when the top was read back onto it. They are taken
# out of this session's copy before the abstract is written.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] eq "NULL"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  utl::info FLW 698 "$removed routing obstructions left out of the abstract"
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
