# =============================================================================
# eco_procs.tcl : procedures of the routed repair stages
# =============================================================================

# Sourced by the top's eco.tcl. Extraction as in views.tcl: the kit's rules
# are nominal, so capacitance is taken 12% higher at the slow corner and 12%
# lower at the fast one, and a cut of Via1 to Via4 has 20 ohm (run record
# "Wire RC calibrated to sign-off's extraction").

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
  set ::eco_register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::eco_register_clock_pins [get_full_name $pin] 1
  }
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
    set others 0
    set blocks 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr blocks
        continue
      }
      if {![dict exists $::eco_register_clock_pins [get_full_name $pin]]} {
        incr others
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $pin [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
    # Macros and partitions keep the tree's balance: their nets are not
    # split. Every register of the net moves to the new buffer at their
    # centre, and the tree's next buffers or gates stay on the net. The
    # leaves over the target hold a cluster of registers at the end of a
    # long wire; moving only the farther half to a buffer at its centre
    # left the wire to the buffer on the net, and the nearer half's slew
    # rose from 197 to 304 ps (routed repair, seventh attempt).
    if {$blocks || [llength $sinks] == 0} {
      utl::info FLW 667 "clock net $name not split ($blocks macro sinks, [llength $sinks] registers)"
      continue
    }
    set far $sinks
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


# Legalisation of the new and resized cells only; the others stay where
# they were routed (with every cell free, legalisation moved 962 of the
# partition's cells, up to 96 um). The largest moves are logged.
proc legalise_changed {locations} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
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
    set d [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$d > 0} {
      lappend moved [list $name $d]
    }
  }
  set moved [lsort -real -decreasing -index 1 $moved]
  utl::info FLW 684 "[llength $moved] cells moved in legalisation, the largest [lrange $moved 0 4]"
}

proc cell_locations {} {
  set locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $locations
}

# Every signal wire out, before global_route -end_incremental; the router
# then routes every net from its guide, which stays as it was for the nets
# that did not change. A router started in a new session routes every net
# that has a guide on top of any wire it reads, and with the unchanged nets'
# guides cleared and their wires kept it began the partition at 223,775
# violations.
proc destroy_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 666 "$destroyed signal wires taken out"
}

# The stock step's detailed routing arguments
proc route_arguments {stem} {
  set args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${stem}_maze.log -verbose 1 -drc_report_iter_step 5]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  return $args
}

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

# Extraction in a process of its own, on a copy of the database written for
# it. extract_parasitics drops the router's patches from the database it
# runs in (top-r12's first sign-off: 9,920 minimum-area markers), so a
# session that routes again after reading its extraction extracts a copy
# instead and reads the SPEF files back.
proc extract_corners_apart {stem} {
  set copy $::env(RESULTS_DIR)/${stem}_copy.odb
  write_db $copy
  set script $::env(FLOW_COMMON)/extract_copy.tcl
  set log $::env(LOG_DIR)/${stem}_extract.log
  if {[catch {exec env EXTRACT_DB=$copy EXTRACT_STEM=$stem openroad -no_init -exit $script >& $log} message]} {
    utl::error FLW 693 "extraction of $copy failed: $message (see $log)"
  }
  file delete $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# One antenna round on the detailed routes with the diodes legalised. On
# top-r12's routing, 10 of the 37 diodes that repair_antennas put in stood on
# sites whose layers are blocked (DPL-0010), and the router stalled at 18
# Metal2 shorts. Every other cell is held where it was routed; the nets
# whose pins moved are routed again.
proc legal_antenna_round {route_args} {
  set block [ord::get_db_block]
  set locations [cell_locations]
  repair_antennas -allow_congestion
  set before [net_pins $block]
  global_route -start_incremental
  legalise_changed $locations
  check_placement -verbose
  global_connect
  set after [net_pins $block]
  set changed 0
  dict for {name entries} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 694 "antenna round: $changed nets with a diode moved in legalisation, routed again"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}

# Clock buffers over the fanout limit get clones. The tree builder gave two
# branch buffers of the first correlator's gated sum clock 16 leaf buffers
# each (tracker-r37, against the kit's fanout limit of 8). A clone of the
# same cell on the same input net takes a share of the sinks, split along
# the sinks' wider spread and placed at that share's centre, so that the
# sinks keep their number of tree levels.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match {sg13g2_buf_*} [$master getName]]} continue
    set out ""
    set in ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out $iterm }
      if {[$iterm isInputSignal]} { set in $iterm }
    }
    if {$out eq "" || $in eq ""} continue
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      # Antenna diodes are no fanout; they stay on the net
      if {[string match {*antenna*} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
    set n [llength $sinks]
    if {$n <= $limit} continue
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {($n + $limit - 1) / $limit}]
    set size [expr {($n + $groups - 1) / $groups}]
    set in_net [$in getNet]
    for {set g 1} {$g < $groups} {incr g} {
      set share [lrange $sinks [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {![llength $share]} continue
      incr count
      set name eco_clkclone_$count
      set new_net eco_clkclonenet_$count
      while {[$block findInst $name] ne "NULL" || [$block findNet $new_net] ne "NULL"} {
        incr count
        set name eco_clkclone_$count
        set new_net eco_clkclonenet_$count
      }
      set clone [odb::dbInst_create $block $master $name]
      set clone_net [odb::dbNet_create $block $new_net]
      $clone_net setSigType CLOCK
      [$clone findITerm [[$in getMTerm] getName]] connect $in_net
      [$clone findITerm [[$out getMTerm] getName]] connect $clone_net
      set sx 0
      set sy 0
      foreach sink $share {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $clone_net
        incr sx $x
        incr sy $y
      }
      $clone setLocation [expr {$sx / [llength $share]}] [expr {$sy / [llength $share]}]
      $clone setPlacementStatus PLACED
      utl::info FLW 696 [format "clock net %s: %d of %d sinks to clone %s at %.1f %.1f" [$net getName] \
        [llength $share] $n $name [expr {$sx / [llength $share] / $dbu}] [expr {$sy / [llength $share] / $dbu}]]
    }
  }
  return $count
}

# Gate pins that an antenna report still lists over a ratio. The report is
# check_antennas' own: each "Pin:" line opens a gate pin, and "(VIOLATED)"
# follows on the layer that is over. A report that names a violation before
# any pin cannot be read, and stops the stage.
proc antenna_violated_pins {report} {
  set f [open $report]
  set pins {}
  set pin ""
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
      set pin $name
    } elseif {[string first "(VIOLATED)" $line] >= 0} {
      if {$pin eq ""} {
        close $f
        utl::error FLW 700 "$report: a violation before any pin: $line"
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  close $f
  return $pins
}

# A repeater beside each gate pin that the antenna rounds left over the
# ratio. On tracker-r39 the scan-enable net of seven clock gates stayed over
# at u_quality.u_exponent_gate's SCE pin (Metal3 at 275.7 against 200): the
# long Metal3 run joined that pin alone below Metal4, and every diode that
# repair_antennas put in (beside the net's other repeater, 22 um away) was
# joined above it. A repeater at the pin ends the run on its own input,
# whose gate area (sg13g2_buf_8: 0.7254 um2) is four times the clock gate's
# SCE (0.1807 um2), and the pin's own net is a few microns long.
proc buffer_antenna_gates {pins cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 701 "antenna pin $name not found"
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    lassign [$db_pin getAvgXY] ok x y
    incr count
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_antbuf_$count -net_name eco_antnet_$count]
    set inst [sta::sta_to_db_inst $buffer]
    if {$inst in {NULL ""}} {
      utl::error FLW 702 "no repeater was inserted at $name"
    }
    utl::info FLW 703 "$name (net [$net getName]): repeater $cell [$inst getName] at [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  return $count
}
