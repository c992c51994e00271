# =============================================================================
# floorplan_check.tcl : placed design against floorplan and scan targets
# =============================================================================

# Runs in openroad with the level's flow settings in the environment (make
# check-floorplan) on the database in CHECK_ODB. Exits 1 on any failure.

read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set passed 0
set failed 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Boxes that share area, not just an edge.
proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc verdict {name faults detail} {
  global passed failed
  if {[llength $faults]} {
    incr failed
    puts "FAIL $name: $detail"
    foreach fault [lrange $faults 0 9] { puts "     $fault" }
    if {[llength $faults] > 10} { puts "     and [expr {[llength $faults] - 10}] more" }
  } else {
    incr passed
    puts "PASS $name: $detail"
  }
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Counted as in the plan: cells and macros over the core. The plan's value
# holds at the floorplan; scan, port buffers and repair add to it by the
# placed database, up to the ceiling in the settings. Fillers of the routed
# database are left out, because they only take up the space left over.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set plan    $::env(UTILIZATION)
set ceiling $::env(UTILIZATION_MAX)
set faults {}
if {$utilization < $plan - 1.0 || $utilization > $ceiling} {
  lappend faults [format "%.1f%% lies outside %.1f%% to %.1f%%" $utilization [expr {$plan - 1.0}] $ceiling]
}
verdict utilization $faults [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; plan %s%%, ceiling %s%%)" \
  $utilization $cell_area $macro_area $core_area $plan $ceiling]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Inside the core, fixed, on the manufacturing grid, apart from each other.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    lappend faults "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] < 0 && [overlap [$other getBBox] $box]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros $faults "[llength $macros] macros ($::env(MACRO_COUNT) planned)"
if {[llength $macros] != $::env(MACRO_COUNT)} {
  verdict macro_count [list "[llength $macros] macros found"] "$::env(MACRO_COUNT) macros planned"
}

# Every macro's signal pins lie along the edge of the macro that faces the
# spine edge of the core.
set side $::env(PIN_SIDE)
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    switch $side {
      bottom { set distance [expr {[$pin yMin] - [$box yMin]}] }
      top    { set distance [expr {[$box yMax] - [$pin yMax]}] }
      left   { set distance [expr {[$pin xMin] - [$box xMin]}] }
      right  { set distance [expr {[$box xMax] - [$pin xMax]}] }
    }
    if {[um $distance] > 1.0} {
      lappend faults "[$inst getName] ([$inst getOrient]) has [[$iterm getMTerm] getName] [format %.1f [um $distance]] um from its $side edge"
      break
    }
  }
}
verdict macro_orientation $faults "signal pins of every macro face the $side edge"

# -----------------------------------------------------------------------------
# Keep-outs and halos
# -----------------------------------------------------------------------------

# No row reaches into the halo of a macro, and the channels between macros
# carry placement blockages. Once the cells stand on their rows, none may lie
# in a halo or on a blockage; global placement still lets them overlap.
set off_rows 0
foreach inst $cells {
  if {([lindex [$inst getOrigin] 1] - [$core yMin]) % [[$inst getMaster] getHeight]} {
    incr off_rows
  }
}
set legal [expr {$off_rows < 0.01 * [llength $cells]}]
set stage [expr {$legal ? "rows and cells" : "rows"}]

proc intruders {box what rows} {
  global block cells legal
  set found {}
  if {$rows} {
    foreach row [$block getRows] {
      if {[overlap [$row getBBox] $box]} { lappend found "row [$row getName] in $what" }
    }
  }
  if {$legal} {
    foreach cell $cells {
      if {[overlap [$cell getBBox] $box]} { lappend found "[$cell getName] in $what" }
    }
  }
  return $found
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set zone [odb::Rect]
  $zone init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  lappend faults {*}[intruders $zone "the halo of [$inst getName]" 1]
}
verdict halos $faults "no $stage within $::env(MACRO_HALO) um of a macro"

set faults {}
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  incr blockages
  set box [$blockage getBBox]
  lappend faults {*}[intruders $box "the keep-out at ([format %.1f [um [$box xMin]]], [format %.1f [um [$box yMin]]])" 0]
}
if {!$blockages} {
  lappend faults "no keep-out in the database"
}
verdict keep_outs $faults "$blockages keep-outs[expr {$legal ? ", no cell on them" : ""}]"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every signal port on the spine edge, on a layer the partition may route.
set layers {}
set allowed 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set allowed 1 }
  if {$allowed || [$layer getName] eq "Metal1"} { lappend layers [$layer getName] }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
set faults {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend faults "[$bterm getName] has no pin"
    continue
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      lappend faults "[$bterm getName] is not placed"
    }
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        top    { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        left   { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        right  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
      }
      if {!$on_edge} {
        lappend faults "[$bterm getName] is not on the $side edge"
      }
      if {$layer ni $layers} {
        lappend faults "[$bterm getName] is on $layer"
      }
    }
  }
}
verdict pins $faults "$count signal ports on the $side edge, on [lindex $layers 0] to [lindex $layers end]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# The settings must keep signals on the partition's layers, and the supply
# pins must be on the supply layer, where the top joins them. Wires are
# judged by sign-off once they exist.
set faults {}
if {$::env(MAX_ROUTING_LAYER) ne $::env(TOP_SIGNAL_LAYER)} {
  lappend faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict incr supply_layers [[$box getTechLayer] getName] }
  }
}
if {[dict keys $supply_layers] ne [list $::env(TOP_SUPPLY_LAYER)]} {
  lappend faults "supply pins on [dict keys $supply_layers]"
}
verdict routing_layers $faults "signals on [lindex $layers 0] to $::env(MAX_ROUTING_LAYER), supply pins on $::env(TOP_SUPPLY_LAYER)"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Before detailed placement the cells are off their rows, so the grid is
# then checked without them. Each macro must have vias from Metal4 to the
# straps of both nets over it.
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $name {*}$options} result] || !$result} {
    lappend faults "$name fails check_power_grid"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set vias 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "Metal4" && [overlap $wire $box]} { incr vias }
      }
    }
    if {!$vias} {
      lappend faults "[$inst getName] has no via from its $name pins to the grid"
    }
  }
}
verdict supplies $faults "every supply pin on VDD or VSS, both nets in one piece[expr {$legal ? {} : { (cells off their rows left out)}}]"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Every flop is a scan flop, and the chains run from each scan_in port to
# its scan_out port with every flop on exactly one of them.
set scan_flops {}
set faults {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match *gcp* [$master getName]]} continue
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
    lappend faults "[$inst getName] ([$master getName]) is not a scan flop"
  }
}
if {![llength $scan_flops]} {
  lappend faults "no scan flops"
}
verdict scan_flops $faults "[llength $scan_flops] scan flops"

# Repair puts buffers, delay cells and inverter pairs into the chain links
# and the scan enable tree. A link is followed through them to the scan
# flops and scan outputs that it reaches, each as a list of kind, object and
# the parity of the inverters on the way.
proc link_cell {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*} {
    if {[string match $pattern $name]} { return [string match sg13g2_inv_* $name] }
  }
  return -1
}

proc link_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc chain_next {net {inverted 0}} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[set inverting [link_cell $inst]] >= 0} {
      lappend found {*}[chain_next [link_output $inst] [expr {$inverted ^ $inverting}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inverted] }
  }
  return $found
}

# Nets of the scan enable tree, true ones only.
proc enable_nets {net {inverted 0}} {
  set found {}
  if {$net eq "NULL"} { return $found }
  if {!$inverted} { lappend found $net }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[set inverting [link_cell $inst]] >= 0} {
      lappend found {*}[enable_nets [link_output $inst] [expr {$inverted ^ $inverting}]]
    }
  }
  return $found
}

set enable_port [$block findBTerm scan_en]
set enable_tree {}
if {$enable_port ne "NULL"} {
  foreach net [enable_nets [$enable_port getNet]] { dict set enable_tree $net 1 }
}

proc describe {entry} {
  lassign $entry kind object
  return [expr {$kind eq "flop" ? "[$object getName]/SCD" : [$object getName]}]
}

set faults {}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set from "scan_in\[$chain\]"
  set next [chain_next [$port getNet]]
  set length 0
  set end ""
  while {[llength $next] == 1} {
    lassign [lindex $next 0] kind object inverted
    if {$inverted} {
      set end "an odd number of inverters from $from to [describe [lindex $next 0]]"
      break
    }
    if {$kind ne "flop"} break
    if {[dict exists $on_chain $object]} {
      set end "[$object getName] again, already on chain [dict get $on_chain $object]"
      break
    }
    dict set on_chain $object $chain
    incr length
    set sce [$object findITerm SCE]
    if {$sce eq "NULL" || [$sce getNet] eq "NULL" || ![dict exists $enable_tree [$sce getNet]]} {
      lappend faults "[$object getName] on chain $chain has SCE off the scan_en tree"
    }
    set from "[$object getName]/Q"
    set next [chain_next [[$object findITerm Q] getNet]]
  }
  lappend lengths $length
  if {$end eq ""} {
    lassign [lindex $next 0] kind object
    if {[llength $next] == 0} {
      set end "$from, which reaches no scan flop or scan_out"
    } elseif {[llength $next] > 1} {
      set end "$from, which reaches [join [lmap entry $next { describe $entry }] {, }]"
    } elseif {$kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} {
      set end "$from, which reaches [describe [lindex $next 0]]"
    }
  }
  if {$end ne ""} {
    lappend faults "chain $chain stops after $length flops at $end"
  }
}
foreach flop $scan_flops {
  if {![dict exists $on_chain $flop]} {
    lappend faults "[$flop getName] is on no chain"
  }
}
verdict scan_chains $faults "$::env(SCAN_CHAINS) chains of [join $lengths {, }] flops, [dict size $on_chain] of [llength $scan_flops] scan flops, every SCE on scan_en"

# -----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
