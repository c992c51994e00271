# =============================================================================
# eco.tcl : tracker partition repair on the routed database
# =============================================================================

# Repair with extracted parasitics on the routed partition, then detailed
# routing again. The stage reads 5_3_fillcell.odb and writes 5_4_eco.odb,
# which the finishing stages take as the routed result.
#
# Order of the round: extraction at each corner (as sign-off extracts),
# clock leaves whose sinks' slew is over the limit split, electrical repair
# (the SRAM input limits), setup with the scan controls held, hold with them
# free, legalisation of the new and resized cells only, global route of the
# changed nets, detailed route.
#
# Detailed routing in a new session does not keep the wires that it reads:
# on tracker-r12 it routed every net again on top of them (423,847
# violations in the first iteration). Every signal wire is therefore taken
# out and the router starts from the global-route guides, which are kept for
# the nets that did not change.

source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once, from the project's SDC: read over the
# flow's written SDC, the port delays' reference pins were set twice, and
# the timer crashed in seeding those delays (two runs of the top's stage).
set none [open $::env(RESULTS_DIR)/5_4_eco_none.sdc w]
close $none
load_design 5_3_fillcell.odb 5_4_eco_none.sdc
source $::env(PROJECT_ROOT)/flow/common/repair_modes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(TRACKER_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Extraction at each loaded corner
# -----------------------------------------------------------------------------

# The kit's rules are nominal: capacitance 12% higher at the slow corner and
# 12% lower at the fast one, a cut of Via1 to Via4 20 ohm, as in views.tcl
# (run record "Wire RC calibrated to sign-off's extraction").
foreach layer {Via1 Via2 Via3 Via4} {
  [[ord::get_db_tech] findLayer $layer] setResistance 20.0
}
define_process_corner -ext_model_index 0 X
proc extract_corners {stem} {
  set factors {slow 1.12 typ 1.0 fast 0.88}
  foreach corner $::env(CORNERS) {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set factor [dict get $factors $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# -----------------------------------------------------------------------------
# Clock-pin slew
# -----------------------------------------------------------------------------

# Worst slew of a pin at one corner, in ns
proc pin_slew {pin corner} {
  set keys(-corner) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set value [$vertex slew_scenes_string $rf $scenes max 0 4]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}

# Register and macro clock pins whose slew at the limit's corner is over the
# target, worst first
proc slow_clock_sinks {corner target} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin $corner]
    if {$slew > $target} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc report_clock_sinks {label corner target} {
  set over [slow_clock_sinks $corner $target]
  utl::info FLW 660 [format "%s: %d clock pins over %.0f ps at %s" $label [llength $over] \
    [expr {1000 * $target}] $corner]
  foreach entry [lrange $over 0 19] {
    lassign $entry name slew
    set net [get_nets -of_objects [get_pins $name]]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    utl::info FLW 661 [format "  %s %.1f ps, net %s, driver %s (%s)" $name [expr {1000 * $slew}] \
      [get_full_name $net] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]]
  }
  return $over
}

# A leaf net with a sink over the target gets a second buffer of the tree's
# cell at the centre of its farther half of sinks (by distance from the
# driver), which then drives that half.
proc split_clock_leaves {over} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set nets {}
  foreach entry $over {
    set name [get_full_name [get_nets -of_objects [get_pins [lindex $entry 0]]]]
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  set count 0
  foreach name $nets {
    set net [get_nets $name]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
    set sinks {}
    set blocks 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr blocks
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $pin [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
    # Macros and partitions keep the tree's balance: their nets are not split.
    if {$blocks || [llength $sinks] < 2} {
      utl::info FLW 667 "clock net $name not split ($blocks macro sinks, [llength $sinks] others)"
      continue
    }
    set sinks [lsort -integer -decreasing -index 1 $sinks]
    set far [lrange $sinks 0 [expr {([llength $sinks] + 1) / 2 - 1}]]
    set pins {}
    set sx 0
    set sy 0
    foreach sink $far {
      lassign $sink pin d x y
      lappend pins $pin
      incr sx $x
      incr sy $y
    }
    set n [llength $far]
    set loc [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
    incr count
    set buffer [insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net $name -load_pins $pins \
      -location $loc -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count]
    set inst [sta::sta_to_db_inst $buffer]
    if {$inst eq "NULL" || $inst eq ""} {
      utl::error FLW 668 "no clock buffer was inserted on $name"
    }
    utl::info FLW 662 "split clock net $name: $n of [llength $sinks] sinks to [$inst getName] at $loc"
  }
  return $count
}

# -----------------------------------------------------------------------------
# Drivers of the nets over their slew or capacitance limit
# -----------------------------------------------------------------------------

# Repair of slew and capacitance judges a net by its own wire estimate, from
# the pins' places. The far row's address and BIST nets detour round the
# near row (tracker-r19b: u_pre_lo A_ADDR[2], a buf_2 driving 276 fF of
# routed wire for 360 um between its pins, 1.27 ns at the pin against
# 0.595 ns), so the estimate passes them and repair left 102 of 155 slew
# misses. Here each net that the extracted parasitics find over a limit
# gets a stronger driver: a buffer or inverter is sized up, and any other
# driver gets a buffer beside it for all its loads.
proc electrical_violators {} {
  set file $::env(RESULTS_DIR)/5_4_eco_electrical.rpt
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators -digits 4
  sta::redirect_file_end
  set pins {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      if {[lsearch -exact $pins $name] < 0} {
        lappend pins $name
      }
    }
  }
  close $in
  return $pins
}

proc strengthen_drivers {names} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set done {}
  set sized 0
  set buffered 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq "" || [sta::is_clock $driver]} continue
    set net_name [get_full_name $net]
    if {[lsearch -exact $done $net_name] >= 0} continue
    lappend done $net_name
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    set next {1 4 2 8 4 16 8 16}
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $cell -> kind size] && $size < 16} {
      set bigger sg13g2_${kind}_[dict get $next $size]
      replace_cell $inst $bigger
      incr sized
      utl::info FLW 680 "$net_name: [get_full_name $inst] $cell -> $bigger"
    } else {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
      incr buffered
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_drvbuf_$buffered -net_name eco_drvnet_$buffered
      utl::info FLW 681 "$net_name: buffer after [get_full_name $inst] ($cell)"
    }
  }
  utl::info FLW 682 "[llength $names] pins over a limit: $sized drivers sized up, $buffered nets buffered"
}

# -----------------------------------------------------------------------------
# Pins of every signal net, to find the nets that changed
# -----------------------------------------------------------------------------

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc report_state {label} {
  report_setup_held $label
  utl::info FLW 663 [format "%s: %d max slew and %d max capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# -----------------------------------------------------------------------------
# Before
# -----------------------------------------------------------------------------

extract_corners 5_4_eco_before
report_state "routed, before repair"
set clock_target $::env(ECO_CLOCK_SLEW_TARGET)
set over [report_clock_sinks "routed, before repair" typ $clock_target]

if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before [net_pins $block]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(PROJECT_ROOT)/flow/mset_tracker/route.tcl
# The changed nets are routed through a design whose other nets already
# hold their tracks. With the first routing's reserve (Metal2 0.65, Metal3
# 0.50) the changed product nets of the fifth attempt took guides round the
# correlators' crowded gcells and detoured to 117 and 282 fF after detailed
# routing (-2.71 ns). The reserve is lowered here for the few changed nets.
foreach {layers adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set split [split_clock_leaves $over]
utl::info FLW 664 "$split clock leaf nets split"

strengthen_drivers [electrical_violators]
repair_electrical
repair_setup_held $::env(ECO_SETUP_MARGIN)
repair_hold_free $::env(ECO_HOLD_MARGIN)

# Legalisation of the new and resized cells only; the others stay where
# they were routed (with every cell free, legalisation moved 962 cells, up
# to 96 um). The largest moves are logged.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} continue
  if {[lindex [dict get $locations $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} continue
  lassign [lindex [dict get $locations $name] 0] x0 y0
  lassign [$inst getLocation] x1 y1
  set d [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$d > 0} {
    lappend moved [list $name $d]
  }
}
set moved [lsort -real -decreasing -index 1 $moved]
utl::info FLW 684 "[llength $moved] cells moved in legalisation, the largest [lrange $moved 0 4]"
check_placement -verbose
global_connect

set after [net_pins $block]
set changed 0
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  incr changed
}
utl::info FLW 665 "$changed nets changed"

# Every signal wire goes and the router starts from the guides, which stay
# as they were for the nets that did not change. A router started in a new
# session routes every net that has a guide on top of any wire it reads
# (tracker-r12: 423,847 violations); with the unchanged nets' guides
# cleared and their wires kept, it still began at 223,775 (sixth attempt).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 666 "$destroyed signal wires taken out"
global_route -end_incremental -allow_congestion

# Guides of the changed nets against their pins' half perimeter, for the log
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    if {[$guide getViaLayer] ne "NULL"} continue
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}
set detours {}
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  set net [$block findNet $name]
  set box [$net getTermBBox]
  set hpwl [expr {[$box dx] + [$box dy]}]
  set length [guide_length $net]
  if {$length > 200 * $dbu && $length > 2 * $hpwl} {
    lappend detours [list $name [expr {$length / $dbu}] [expr {$hpwl / $dbu}]]
  }
}
utl::info FLW 668 "[llength $detours] changed nets with guides over twice their half perimeter and 200 um: [lrange [lsort -real -decreasing -index 1 $detours] 0 9]"

report_state "repaired, global-route guides"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/release_clock_branch.tcl
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

# The diodes' global routes go through the port edge's few gcells over
# capacity, which the detailed router refuses (DRT-0352) unless antenna
# repair, like global routing, allows them.
set rounds 0
while {[check_antennas] && $rounds < 3} {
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

