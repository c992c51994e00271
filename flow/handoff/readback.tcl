# =============================================================================
# readback.tcl : one read-back step on the hand-off files
# =============================================================================

# readback.sh runs one step (RB_STEP) a session, in OpenROAD or OpenSTA.

set step $::env(RB_STEP)

proc fail {message} {
  puts "READBACK FAIL: $message"
  exit 1
}

proc read_libraries {} {
  foreach lib $::env(RB_LIBS) {
    if {[catch {read_liberty $lib} message]} {
      fail "read_liberty $lib: $message"
    }
  }
}

proc read_lefs {} {
  foreach lef $::env(RB_LEFS) {
    if {[catch {read_lef $lef} message]} {
      fail "read_lef $lef: $message"
    }
  }
}

proc read_netlist {design} {
  if {[catch {read_verilog $::env(RB_NETLIST)} message]} {
    fail "read_verilog $::env(RB_NETLIST): $message"
  }
  if {[catch {link_design $design} message]} {
    fail "link_design $design: $message"
  }
}

# Signal or supply pins of a LEF master and the pins of a Liberty cell
proc lef_pins {master {supply 0}} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {([$mterm getSigType] in {POWER GROUND}) == $supply} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

proc liberty_pins {cell} {
  set pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [[$members next] name]
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      lappend pins [$port name]
    }
  }
  return [lsort $pins]
}

# A supply pin that Liberty declares as a plain pin is noted, not failed:
# write_timing_model writes the block's supply ports that way.
proc compare_pins {what master liberty} {
  set lef [lef_pins $master]
  set supplies [lef_pins $master 1]
  set only_lef {}
  foreach pin $lef {
    if {$pin ni $liberty} {
      lappend only_lef $pin
    }
  }
  set only_liberty {}
  set supply_pins {}
  foreach pin $liberty {
    if {$pin in $supplies} {
      lappend supply_pins $pin
    } elseif {$pin ni $lef} {
      lappend only_liberty $pin
    }
  }
  if {[llength $only_lef] || [llength $only_liberty]} {
    fail "$what: [llength $only_lef] pins only in LEF ([lrange $only_lef 0 4]),\
      [llength $only_liberty] only in Liberty ([lrange $only_liberty 0 4])"
  }
  puts "READBACK NOTE: $what LEF and Liberty agree on [llength $lef] signal pins"
  if {[llength $supply_pins]} {
    puts "READBACK NOTE: $what Liberty declares the supply pins $supply_pins as signal pins"
  }
}

# =============================================================================
# link: partition LEF and Liberty with the top's netlist (OpenROAD)
# =============================================================================

if {$step eq "link"} {
  read_lefs
  read_libraries
  read_netlist mset_top
  set block [ord::get_db_block]

  set instances 0
  set no_liberty {}
  foreach inst [get_cells *] {
    incr instances
    if {[$inst liberty_cell] eq "NULL"} {
      lappend no_liberty "[get_property $inst full_name] ([get_property $inst ref_name])"
    }
  }
  set no_master {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq "NULL"} {
      lappend no_master [$inst getName]
    }
  }
  if {[llength $no_liberty] || [llength $no_master]} {
    fail "[llength $no_liberty] cells without Liberty ([lrange $no_liberty 0 4]),\
      [llength $no_master] without LEF"
  }

  set partitions [llength [get_cells -filter "ref_name == mset_tracker" *]]
  if {$partitions != 4} {
    fail "$partitions mset_tracker instances linked, four expected"
  }
  compare_pins mset_tracker [[ord::get_db] findMaster mset_tracker] [liberty_pins [get_lib_cells */mset_tracker]]
  puts "READBACK PASS: mset_top linked, $instances instances, $partitions of mset_tracker, no cell missing"
  exit 0
}

# =============================================================================
# views: the top's own abstract and timing views (OpenROAD)
# =============================================================================

if {$step eq "views"} {
  read_lefs
  read_libraries
  set master [[ord::get_db] findMaster mset_top]
  if {$master eq "NULL"} {
    fail "no LEF macro mset_top"
  }
  set lef [lef_pins $master]
  foreach lib $::env(RB_LIBS) {
    set name [file rootname [file tail $lib]]
    set cell [get_lib_cells -quiet $name/mset_top]
    if {![llength $cell]} {
      fail "$lib holds no cell mset_top in library $name"
    }
    compare_pins $name $master [liberty_pins $cell]
  }
  puts [format "READBACK PASS: mset_top abstract %.2f x %.2f um, %d signal pins, in %d Liberty files" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $lef] \
    [llength $::env(RB_LIBS)]]
  exit 0
}

# =============================================================================
# spef: parasitics of one corner on the level's netlist (OpenSTA)
# =============================================================================

if {$step eq "spef"} {
  read_libraries
  read_netlist $::env(RB_DESIGN)
  if {[catch {read_spef $::env(RB_SPEF)} message]} {
    fail "read_spef $::env(RB_SPEF): $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]} {
    fail "report_parasitic_annotation printed no count"
  }
  regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial
  set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output" *]] \
    + [llength [all_inputs]]}]
  set annotated [expr {$drivers - $unannotated}]
  if {$annotated <= 0} {
    fail "no net annotated ($drivers drivers, $unannotated unannotated)"
  }

  # A file cut between two records still reads, so the count is held
  # against the nets that the layout routes.
  set routed $::env(RB_ROUTED)
  if {$routed eq "" || $annotated != $routed} {
    fail "[file tail $::env(RB_SPEF)] annotates $annotated nets, the DEF routes [expr {$routed eq "" ? "none" : $routed}]"
  }
  puts "READBACK PASS: [file tail $::env(RB_SPEF)] annotates $annotated of $drivers driven nets, as many as the\
    DEF routes, $unannotated unannotated, $partial partially"
  exit 0
}

# =============================================================================
# def: routed DEF of one level (OpenROAD)
# =============================================================================

if {$step eq "def"} {
  read_lefs
  if {[catch {read_def $::env(RB_DEF)} message]} {
    fail "read_def $::env(RB_DEF): $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::env(RB_DESIGN)} {
    fail "the DEF holds no design $::env(RB_DESIGN)"
  }

  # Counts that the DEF declares against those read
  set channel [open $::env(RB_DEF)]
  set declared {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|PINS) ([0-9]+) ;} $line -> section count]} {
      dict set declared $section $count
    }
  }
  close $channel
  set read [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]]]
  foreach section {COMPONENTS PINS} {
    if {![dict exists $declared $section]} {
      fail "the DEF declares no $section"
    }
    if {[dict get $declared $section] != [dict get $read $section]} {
      fail "$section: [dict get $declared $section] declared, [dict get $read $section] read"
    }
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wires
    }
  }
  if {!$wires} {
    fail "no routed net"
  }
  puts "READBACK PASS: [$block getName] [dict get $read COMPONENTS] components, [dict get $read PINS] pins,\
    $wires routed nets"
  exit 0
}

# =============================================================================
# sdc: constraints of one mode on the level's netlist (OpenSTA)
# =============================================================================

if {$step eq "sdc"} {
  read_libraries
  read_netlist $::env(RB_DESIGN)
  if {[catch {read_sdc $::env(RB_SDC)} message]} {
    fail "read_sdc $::env(RB_SDC): $message"
  }
  set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
  if {![llength $clocks]} {
    fail "[file tail $::env(RB_SDC)] defines no clock"
  }
  puts "READBACK PASS: [file tail $::env(RB_SDC)] clocks $clocks"
  exit 0
}

fail "unknown step $step"
