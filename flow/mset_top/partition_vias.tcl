# =============================================================================
# partition_vias.tcl : drop grid vias that miss the partition's supply pins
# =============================================================================

# Runs in the top's flow settings (make run RUN_SCRIPT=...) on 5_route.odb
# and writes it back. The top's grid joins each partition's TopMetal1 supply
# pins from TopMetal2 through TopVia2 vias placed on the pins of the
# partition abstract that the top was built with. When the partition is
# rebuilt, a pin segment can move (the one between the macro rows did when
# the middle band narrowed), and a via placed on the old segment then stands
# on no TopMetal1 of the new partition. Those vias are taken out; the pins
# that keep their vias carry the supply.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Supply pins of the partition abstract, in um
# -----------------------------------------------------------------------------

set lef $::env(TRACKER_VIEWS)/mset_tracker.lef
if {![file exists $lef]} {
  utl::error FLW 660 "no partition abstract $lef"
}
array set pins {VDD {} VSS {}}
set stream [open $lef]
set pin   ""
set layer ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[info exists pins($pin)] && $layer eq "TopMetal1" &&
            [regexp {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
    lappend pins($pin) [list $x0 $y0 $x1 $y1]
  }
}
close $stream
foreach net {VDD VSS} {
  if {![llength $pins($net)]} {
    utl::error FLW 661 "the partition abstract has no TopMetal1 $net pin"
  }
}

# -----------------------------------------------------------------------------
# Vias over the partitions
# -----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mset_tracker"} {
    lappend partitions $inst
  }
}

proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

# Position of a point of the top in a partition's own frame, for R0 and MX
proc local_point {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set lx  [expr {$x - [$box xMin] / double($dbu)}]
  switch [$inst getOrient] {
    R0      { set ly [expr {$y - [$box yMin] / double($dbu)}] }
    MX      { set ly [expr {[$box yMax] / double($dbu) - $y}] }
    default { utl::error FLW 662 "[$inst getName] is placed [$inst getOrient], which this stage does not map" }
  }
  return [list $lx $ly]
}

set removed 0
set kept    0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_bottom $box] ne "TopMetal1"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      foreach inst $partitions {
        set outline [$inst getBBox]
        if {$x < [$outline xMin] / double($dbu) || $x > [$outline xMax] / double($dbu) ||
            $y < [$outline yMin] / double($dbu) || $y > [$outline yMax] / double($dbu)} continue
        lassign [local_point $inst $x $y] lx ly
        # Vias above the abstract's pins belong to the top's own straps
        if {$ly > [lindex [lsort -real -index 3 $pins($net)] end 3]} break
        set on_pin 0
        foreach rect $pins($net) {
          lassign $rect x0 y0 x1 y1
          if {$lx >= $x0 && $lx <= $x1 && $ly >= $y0 && $ly <= $y1} {
            set on_pin 1
            break
          }
        }
        if {$on_pin} {
          incr kept
        } else {
          lappend doomed $box
          utl::info FLW 663 [format "%s via at (%.2f, %.2f) misses the pins of %s" $net $x $y [$inst getName]]
        }
        break
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 664 "$kept grid vias on the partitions' pins kept, $removed taken out"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
