# =============================================================================
# early_clock.tcl : early clock branch for SRAM clock pins
# =============================================================================

# The tree builder ignores set_clock_latency on pins and balances macros
# with flops, so the SRAM clock pins are taken off the clock net before the
# tree is built. After it they hang on a branch of their own: a root buffer
# beside the clock port and one leaf buffer at each SRAM's clock pins.
# Delay cells go into whichever side is early until the SRAMs lead the
# flops' mean arrival by 0.8 to 1.0 ns at the slow corner.

set ::early_clock_low  0.81
set ::early_clock_high 0.99

# -----------------------------------------------------------------------------
# Before the tree
# -----------------------------------------------------------------------------

proc park_sram_clocks {clock_port pins} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set ::parked_sram_clocks {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach name $pins {
      set iterm [$inst findITerm $name]
      if {[$iterm getNet] ne $clock_net} {
        utl::error FLW 601 "[$inst getName]/$name is not on the $clock_port net"
      }
      $iterm disconnect
      lappend ::parked_sram_clocks [list $inst $name]
    }
  }
  utl::info FLW 600 "[llength $::parked_sram_clocks] SRAM clock pins parked"
}

# -----------------------------------------------------------------------------
# After the tree
# -----------------------------------------------------------------------------

proc add_clock_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Lead of the SRAM clock pins over the flops' mean arrival, least and most,
# in ns at one corner, with that mean.
proc sram_clock_lead {clock pins corner} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock $corner]
  set leads {}
  foreach name $pins {
    set vertex  [lindex [[sta::find_pin $name] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]
    lappend leads [expr {$mean - [sta::time_sta_ui $arrival]}]
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $mean]
}

# Delay that each trim cell adds ahead of the root buffer at the slow
# corner, in ns. The figures start as estimates and each insertion updates
# its cell's figure with what was measured.
set ::trim_delay [dict create sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd2_1 0.40 \
  sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_1 0.08 sg13g2_buf_2 0.04]

# The slowest cell that does not overshoot the excess by more than 0.04 ns
proc trim_cell {excess} {
  set choice sg13g2_buf_2
  set best 0
  dict for {master delay} $::trim_delay {
    if {$delay <= $excess + 0.04 && $delay > $best} {
      set choice $master
      set best $delay
    }
  }
  return $choice
}

proc build_sram_clock_branch {clock_port {centre 0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock_port] getNet]
  lassign [box_centre [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]] port_x port_y
  set core [$block getCoreArea]
  set port_x [expr {max($port_x, [$core xMin] / double($dbu) + 10.0)}]
  set port_y [expr {min(max($port_y, [$core yMin] / double($dbu) + 10.0), [$core yMax] / double($dbu) - 10.0)}]

  # Root buffer beside the clock port
  set root  [add_clock_cell sg13g2_buf_16 u_sram_clock_root $port_x $port_y]
  set trunk [add_clock_net sram_clock_trunk]
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $trunk

  # One leaf buffer outside each SRAM's pin edge, under its clock pins
  set leaf_pins {}
  # Sorted by name: a handle's text holds its address, which moves with the
  # process environment, so sorting handles gave two orders of the leaves.
  set names [lsort -unique [lmap entry $::parked_sram_clocks { [lindex $entry 0] getName }]]
  set srams [lmap name $names { $block findInst $name }]
  set leaves {}
  foreach inst $srams {
    set xs {}
    set ys {}
    foreach entry $::parked_sram_clocks {
      lassign $entry owner name
      if {$owner ne $inst} continue
      lassign [box_centre [[$inst findITerm $name] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set box  [$inst getBBox]
    set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set pin_y [tcl::mathfunc::min {*}$ys]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    set leaf_y [expr {$pin_y - $bottom < $top - $pin_y ? $bottom - 20.0 : $top + 20.0}]
    lappend leaves [list $inst $pin_x $leaf_y]
  }

  # With centre set, the trunk feeds a buffer at the centre of the leaves,
  # so that SRAMs far apart get branches of one length. The top's two SRAMs
  # stand 1.76 mm apart, and from the port their leads differed by 0.36 ns,
  # more than the 0.2 ns window.
  set feed $trunk
  if {$centre} {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 1 }]] / [llength $leaves]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 2 }]] / [llength $leaves]}]
    set hub  [add_clock_cell sg13g2_buf_16 u_sram_clock_centre $centre_x $centre_y]
    set feed [add_clock_net sram_clock_centre]
    [$hub findITerm A] connect $trunk
    [$hub findITerm X] connect $feed
  }

  foreach leaf $leaves {
    lassign $leaf inst pin_x leaf_y
    set leaf_name u_sram_clock_[string map {/ _ . _} [$inst getName]]
    set leaf     [add_clock_cell sg13g2_buf_8 $leaf_name $pin_x $leaf_y]
    set leaf_net [add_clock_net ${leaf_name}_net]
    [$leaf findITerm A] connect $feed
    [$leaf findITerm X] connect $leaf_net
    foreach entry $::parked_sram_clocks {
      lassign $entry owner name
      if {$owner ne $inst} continue
      [$inst findITerm $name] connect $leaf_net
      lappend leaf_pins [$inst getName]/$name
    }
  }
  detailed_placement
  global_connect

  # Cells go into the branch, ahead of its root buffer, while the lead is
  # too large. One that overshoots is taken out again and the next faster
  # cell tried. Only a branch that is late with no cell in it delays the
  # flops instead. Each change is measured before the next is chosen.
  set delays {}
  set trims 0
  set previous ""
  while {1} {
    lassign [sram_clock_lead $clock_port $leaf_pins slow] low high mean
    utl::info FLW 602 [format "flops' mean arrival %.3f ns, SRAM clock lead %.3f to %.3f ns at the slow corner" \
      $mean $low $high]
    set lead [expr {($low + $high) / 2.0}]
    if {$previous ne "" && [llength $delays]} {
      lassign $previous master before
      dict set ::trim_delay $master [expr {max(0.005, $before - $lead)}]
    }
    set previous ""
    if {$low >= $::early_clock_low && $high <= $::early_clock_high} break
    if {[incr trims] > 40} {
      utl::error FLW 603 "SRAM clock lead not trimmed into 0.8 to 1.0 ns"
    }
    set excess [expr {$lead - 0.9}]
    if {$excess > 0} {
      set master [trim_cell $excess]
      set source [[$root findITerm A] getNet]
      set inst [add_clock_cell $master u_sram_clock_delay_$trims $port_x [expr {$port_y + 4.0}]]
      set out  [add_clock_net u_sram_clock_delay_${trims}_out]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $out
      [$inst findITerm A] connect $source
      [$inst findITerm X] connect $out
      lappend delays $inst
      set previous [list $master $lead]
    } elseif {[llength $delays]} {
      set inst   [lindex $delays end]
      set master [[$inst getMaster] getName]
      set source [[$inst findITerm A] getNet]
      set out    [[$inst findITerm X] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $source
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      set delays [lrange $delays 0 end-1]

      # The removed cell is too slow for what is left: it drops out of
      # the choice.
      dict unset ::trim_delay $master
      if {![dict size $::trim_delay]} {
        utl::error FLW 605 "no trim cell is fast enough for the SRAM clock lead"
      }
    } else {
      set flop_side {}
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && ![string match u_sram_clock_* [[$iterm getInst] getName]]} {
          lappend flop_side $iterm
        }
      }
      set inst [add_clock_cell sg13g2_buf_16 u_tree_clock_delay_$trims $port_x [expr {$port_y + 8.0}]]
      set out  [add_clock_net u_tree_clock_delay_${trims}_out]
      foreach iterm $flop_side {
        $iterm disconnect
        $iterm connect $out
      }
      [$inst findITerm A] connect $clock_net
      [$inst findITerm X] connect $out
    }
    detailed_placement
    global_connect
  }
  lassign [sram_clock_lead $clock_port $leaf_pins fast] low high mean
  utl::info FLW 604 [format "flops' mean arrival %.3f ns, SRAM clock lead %.3f to %.3f ns at the fast corner" \
    $mean $low $high]

  # The branch is finished, and repair must leave it as it is.
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match sram_clock_* $name] || [string match u_sram_clock_* $name]
        || [string match u_tree_clock_delay_* $name]} {
      set_dont_touch [get_nets $name]
    }
  }
}
