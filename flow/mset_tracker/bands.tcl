# =============================================================================
# bands.tcl : the middle band's fence during global placement
# =============================================================================

# The far macro row (pre line) faces the middle band, and the near macro row
# (post line) faces the loop band. The two bands meet only through the 40 um
# gap between the macros of the near row and round its ends, so a cone whose
# cells are spread over both bands has its nets routed across or round the
# macro row.
#
# Sourced before global placement (PRE_GLOBAL_PLACE_TCL), this script fences
# the middle band, between the macro rows, for the units that the plan puts
# there: the pre-line read capture, the writer and the BIST collar. Every
# other cell is kept out of the fence, in the loop band and the side strips.
# Synthesis is flat, so a gate takes the band of the registers and macros
# around it: each unassigned gate takes the band that most of its neighbours
# on nets of at most 32 pins have, pass after pass, and a gate that no pass
# reaches stays outside the fence.
#
# The strain fit (about 120,000 um2) stays outside: in the 200 um band it
# spread over 1,000 um and its divider missed by 24 ns at placement.
#
# After global placement (bands_release, POST_GLOBAL_PLACE_TCL) the fence is
# removed, so that the buffers that repair, the tree and the legalizer add
# are free to stand where their nets are.

set ::bands_max_fanout 32
set ::bands_passes     40

# Registers and macros that belong to the middle band, by instance name:
# the far row and the capture flops of its read ports, functional and BIST
set ::bands_middle_patterns {
  u_pre_lo.*
  u_pre_hi.*
  u_window_ctrl.g_capture\[0\].*
  u_window_ctrl.g_capture\[1\].*
  u_bist_collar.capture_a_data\[0\]*
  u_bist_collar.capture_a_data\[1\]*
  u_bist_collar.bist_fail\[0\]*
  u_bist_collar.bist_fail\[1\]*
}

# Macros that anchor the loop band
set ::bands_loop_patterns {
  u_post_lo.*
  u_post_hi.*
}

proc bands_match {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc bands_is_anchor {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

proc bands_create {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  # -----------------------------------------------------------------------
  # The fence's boxes, from the macros' places
  # -----------------------------------------------------------------------
  set near_top    {}
  set far_bottom  {}
  set rows_left   {}
  set rows_right  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[bands_match $name $::bands_loop_patterns]} {
      lappend near_top [$box yMax]
    } else {
      lappend far_bottom [$box yMin]
    }
    lappend rows_left  [$box xMin]
    lappend rows_right [$box xMax]
  }
  if {[llength $near_top] != 2 || [llength $far_bottom] != 2} {
    utl::error FLW 530 "bands: [llength $near_top] near-row and [llength $far_bottom] far-row macros, 2 and 2 expected"
  }
  set halo    [expr {round($::env(MACRO_HALO) * $dbu)}]
  set y_low   [expr {[tcl::mathfunc::max {*}$near_top] + $halo}]
  set y_high  [expr {[tcl::mathfunc::min {*}$far_bottom] - $halo}]
  set x_west  [expr {[tcl::mathfunc::min {*}$rows_left] - $halo}]
  set x_east  [expr {[tcl::mathfunc::max {*}$rows_right] + $halo}]

  set region [odb::dbRegion_create $block middle_band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_west $y_low $x_east $y_high
  set group [odb::dbGroup_create $region middle_band]

  # -----------------------------------------------------------------------
  # Band of each cell
  # -----------------------------------------------------------------------
  # band: 1 middle, 0 loop; unassigned cells are not in the array
  array set band {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[bands_is_anchor $inst]} {
      set band($name) [expr {[bands_match $name $::bands_middle_patterns] && ![bands_match $name $::bands_loop_patterns]}]
    } elseif {[string match CORE* [[$inst getMaster] getType]]} {
      lappend free $inst
    }
  }

  # Neighbours of each free cell over its short signal nets
  array set neighbours {}
  foreach inst $free {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set iterms [$net getITerms]
      if {[llength $iterms] > $::bands_max_fanout} continue
      foreach other $iterms {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} {
          lappend list [$other_inst getName]
        }
      }
    }
    set neighbours([$inst getName]) $list
  }

  for {set pass 0} {$pass < $::bands_passes} {incr pass} {
    set changed 0
    foreach inst $free {
      set name [$inst getName]
      set middle 0
      set loop   0
      foreach other $neighbours($name) {
        if {[info exists band($other)]} {
          if {$band($other)} { incr middle } else { incr loop }
        }
      }
      if {$middle + $loop == 0} continue
      set value [expr {$middle > $loop}]
      if {![info exists band($name)] || $band($name) != $value} {
        set band($name) $value
        incr changed
      }
    }
    if {!$changed} break
  }

  set members 0
  set area    0
  set loop_area 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[info exists band($name)] && $band($name)} {
      $group addInst $inst
      incr members
      set area [expr {$area + $cell_area}]
    } else {
      set loop_area [expr {$loop_area + $cell_area}]
    }
  }
  # Nets with pins in both bands, each routed across or round the near row
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > $::bands_max_fanout} continue
    set sides 0
    foreach iterm $iterms {
      set name [[$iterm getInst] getName]
      set side [expr {[info exists band($name)] && $band($name) ? 1 : 2}]
      set sides [expr {$sides | $side}]
    }
    if {$sides == 3} {
      incr crossing
    }
  }
  utl::info FLW 534 "bands: $crossing nets cross between the bands"

  utl::info FLW 531 [format "bands: %d cells (%.0f um2) fenced in the middle band, %.0f um2 of cells outside, %d passes" \
    $members $area $loop_area [expr {$pass + 1}]]
}

proc bands_release {} {
  set block [ord::get_db_block]
  set region [$block findRegion middle_band]
  if {$region eq "NULL"} {
    utl::error FLW 532 "bands: no middle_band region to release"
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 533 "bands: middle band fence released"
}

# Registers that drive a wide cone, moved to the centre of their loads. The
# operand registers feed the multipliers' partial products through dozens of
# pins each, while their own input is one multiplexer from the capture flops
# with the whole cycle for the wire. Global placement left them beside the
# capture flops, up to 960 um from the multiplier that they feed.
proc place_at_loads {patterns} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {![bands_match [$inst getName] $patterns]} continue
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach load [[$q getNet] getITerms] {
      if {$load eq $q} continue
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 535 "$moved registers moved to the centre of their loads"
}

# Registers moved onto the cell that drives their input. Global placement
# left the correlators' product registers with the accumulators that they
# feed, up to 1.45 mm from the multiplier cone whose last adder drives
# them. That put the long wire on the multiplier's path, which takes most of
# the cycle, instead of on the product's way into the adder, which has
# slack.
proc place_at_drivers {patterns} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![bands_match [$inst getName] $patterns]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    set driver [[$d getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    $inst setLocation {*}[[$driver getInst] getLocation]
    incr moved
  }
  utl::info FLW 536 "$moved registers moved onto their drivers"
}

# The correlators (both multiply-accumulators and the operand registers)
# are fenced during global placement in one box below the middle of the
# near macro row, whose post-line pins feed them. Left free, global
# placement spread the first multiplier's cone over 1 mm of the loop band,
# between the operand registers at the west and the accumulators near the
# lag step at the east, and its product paths missed by 1.4 ns behind the
# tree on their wires alone.
set ::correlator_patterns {g_cmac* u_window_ctrl.w_op_*}
# Cell density inside the fence (CORRELATOR_DENSITY, default 0.6)
set ::correlator_density  [expr {[info exists ::env(CORRELATOR_DENSITY)] ? $::env(CORRELATOR_DENSITY) : 0.6}]
set ::correlator_width    1000.0

proc correlator_cone {flops} {
  set seen [dict create]
  set front {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B}} {
        lappend front [$iterm getNet]
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[llength [$net getITerms]] > $::bands_max_fanout} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]] || [bands_is_anchor $inst]} continue
      dict set seen [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return [dict values $seen]
}

proc correlator_create {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[bands_match [$inst getName] $::correlator_patterns] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops $inst
    }
  }
  set members {}
  set area 0.0
  foreach inst [concat $flops [correlator_cone $flops]] {
    if {[$inst getGroup] ne "NULL"} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # Below the middle of the near row, against its halo
  set near_bottom {}
  set row_west {}
  set row_east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [bands_match [$inst getName] $::bands_loop_patterns]} {
      lappend near_bottom [[$inst getBBox] yMin]
      lappend row_west [[$inst getBBox] xMin]
      lappend row_east [[$inst getBBox] xMax]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$row_west] + [tcl::mathfunc::max {*}$row_east]) / 2}]
  set width  [expr {round($::correlator_width * $dbu)}]
  set height [expr {round($area / $::correlator_density / $::correlator_width * $dbu)}]
  set y1 [expr {[tcl::mathfunc::min {*}$near_bottom] - round($::env(MACRO_HALO) * $dbu)}]

  # The fence stays inside the loop band: where the correlators would need
  # more than the band's height at 1,000 um, it widens instead, to keep its
  # density.
  set core [$block getCoreArea]
  set band [expr {$y1 - [$core yMin]}]
  if {[info exists ::env(CORRELATOR_HEIGHT)] && $::env(CORRELATOR_HEIGHT) > 0} {
    set band [expr {min($band, round($::env(CORRELATOR_HEIGHT) * $dbu))}]
  }
  if {$height > $band} {
    set height $band
    set width [expr {round($area / $::correlator_density / ($band / double($dbu)) * $dbu)}]
  }
  set width [expr {min($width, [$core dx])}]
  set x0 [expr {max([$core xMin], min($centre - $width / 2, [$core xMax] - $width))}]

  set region [odb::dbRegion_create $block correlators]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 [expr {$y1 - $height}] [expr {$x0 + $width}] $y1
  set group [odb::dbGroup_create $region correlators]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 537 [format "correlators: %d cells (%.0f um2) fenced in %.0f x %.0f um" \
    [llength $members] $area [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

# Timing-driven global placement keeps the buffers of its repair, and those
# join no group: on nets inside the correlators' fence they were placed
# outside it (tracker-r24: the first correlator's product registers, which
# place_at_drivers then took to the buffers on their D nets, stood as far
# west as x = 371 um, outside the fence's edge at 434 um, and the tree
# stage read -14.2 ns before repair). Before the fence is
# released, each buffer or inverter outside it that mostly joins fenced
# cells goes to their centre, in passes, so that buffer trees follow.
proc correlator_pull_buffers {} {
  set block [ord::get_db_block]
  set region [$block findRegion correlators]
  if {$region eq "NULL"} {
    utl::error FLW 541 "no correlators region"
  }
  set inside [dict create]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set inside [$inst getName] 1
    }
  }
  set moved 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $inside $name] || [$inst getGroup] ne "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
      set xs {}
      set ys {}
      set others 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} continue
          if {[dict exists $inside [$peer getName]]} {
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
          } else {
            incr others
          }
        }
      }
      if {[llength $xs] == 0 || [llength $xs] < $others} continue
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      dict set inside $name 1
      incr count
    }
    incr moved $count
    if {$count == 0} break
  }
  utl::info FLW 542 "$moved buffers outside the correlators' fence moved to the fenced cells they join"
}

proc correlator_release {} {
  set block [ord::get_db_block]
  set region [$block findRegion correlators]
  if {$region eq "NULL"} {
    utl::error FLW 538 "no correlators region to release"
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
