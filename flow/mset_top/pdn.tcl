# =============================================================================
# pdn.tcl : top level power grid
# =============================================================================

# The flow sources this file twice: ahead of pdngen, to define the grid, and
# after it, to check TopMetal2 spacing and report the supply taps.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# TopMetal2 shapes of a net, as {xMin yMin xMax yMax} in um
proc tm2_shapes {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {expr {$value / double($dbu)}}]
      }
    }
  }
  return $shapes
}

# -----------------------------------------------------------------------------
# Checks after pdngen
# -----------------------------------------------------------------------------

set vdd [$block findNet VDD]
if {$vdd ne "NULL" && [llength [$vdd getSWires]]} {
  # TM2.bR: a line wider than 5 um keeps 5 um to any other line that runs
  # beside it for more than 50 um. Shapes that touch or overlap belong to one
  # line and are left out.
  set shapes {}
  foreach name {VDD VSS} {
    foreach shape [tm2_shapes [$block findNet $name]] {
      lappend shapes $shape
    }
  }
  set violations 0
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] bx0 by0 bx1 by1
      set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > 5.0 || min($bx1 - $bx0, $by1 - $by0) > 5.0}]
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$wide && $gap_y > 0 && $gap_y < 4.999 && $run_x > 50.0} {
        incr violations
      } elseif {$wide && $gap_x > 0 && $gap_x < 4.999 && $run_y > 50.0} {
        incr violations
      }
    }
  }
  if {$violations} {
    utl::error FLW 631 "$violations TopMetal2 pairs break TM2.bR"
  }
  utl::info FLW 632 "TM2.bR holds on $count TopMetal2 shapes"

  # Supply taps: the four die corners and the middle of the south edge, each
  # on the net's TopMetal2 ring side nearest to it
  set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
  foreach name {VDD VSS} {
    set sides [lsort -real -index 1 [lmap shape [tm2_shapes [$block findNet $name]] {
      expr {[lindex $shape 2] - [lindex $shape 0] > $die_x1 / 2 ? $shape : [continue]}
    }]]
    lassign [lindex $sides 0] sx0 sy0 sx1 sy1
    lassign [lindex $sides end] nx0 ny0 nx1 ny1
    set south [expr {($sy0 + $sy1) / 2}]
    set north [expr {($ny0 + $ny1) / 2}]
    set taps [list [list [expr {$sx0 + 5}] $south] [list [expr {$die_x1 / 2}] $south] \
      [list [expr {$sx1 - 5}] $south] [list [expr {$nx0 + 5}] $north] [list [expr {$nx1 - 5}] $north]]
    utl::info FLW 633 "$name taps on TopMetal2: [lmap tap $taps {format {(%.2f, %.2f)} {*}$tap}]"
  }
  return
}

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/mset_top/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Geometry from the placed partitions
# -----------------------------------------------------------------------------

set west_edges   {}
set east_edges   {}
set bottom_edges {}
set top_edges    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mset_tracker"} {
    set box [$inst getBBox]
    lappend west_edges   [expr {[$box xMin] / double($dbu)}]
    lappend east_edges   [expr {[$box xMax] / double($dbu)}]
    lappend bottom_edges [expr {[$box yMin] / double($dbu)}]
    lappend top_edges    [expr {[$box yMax] / double($dbu)}]
  }
}
set channel_west   [tcl::mathfunc::min {*}$east_edges]
set channel_east   [tcl::mathfunc::max {*}$west_edges]
set channel_center [expr {($channel_west + $channel_east) / 2}]
set spine_bottom   [tcl::mathfunc::min {*}$top_edges]
set spine_top      [tcl::mathfunc::max {*}$bottom_edges]

set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set die_x1  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y1  [expr {[[$block getDieArea] yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Die grid
# -----------------------------------------------------------------------------

# TopMetal2 straps wider than 5 um keep 5 um or more to every neighbour
# (TM2.bR). With the edge straps below they cover 67% of the layer, under its
# 70% density limit. A gap is centred just above the spine's lower edge, where
# the spine's TopMetal1 straps end, so that no TopMetal2 strap overlaps an end
# too little for a via. Offsets count from the core edge to the centre of the
# first (VSS) strap.
set tm2_width   20.0
set tm2_spacing 10.0
set tm2_pitch   [expr {2 * ($tm2_width + $tm2_spacing)}]
set tm2_offset  [expr {fmod($spine_bottom + 3.3 - ($tm2_width + $tm2_spacing) / 2 - $core_y0 + 100 * $tm2_pitch, $tm2_pitch)}]

# TopMetal1 straps cross the spine and fill the central channel. The pattern
# is anchored so that one pair sits in the channel, 9 um clear of both
# partitions, with VSS west and VDD east. Offsets count to a strap's centre.
# At a 40 um pitch no point of a Metal1 rail in the spine lies more than
# 14 um from a via stack, which holds the drop under the through bus.
set tm1_width  12.0
set tm1_pitch  40.0
set tm1_offset [expr {fmod($channel_center - $tm1_pitch / 4 - $core_x0 + 100 * $tm1_pitch, $tm1_pitch)}]
set tm1_first  [expr {int(ceil(([tcl::mathfunc::min {*}$west_edges] + $tm1_width / 2 - $core_x0 - $tm1_offset) / $tm1_pitch))}]
set tm1_last   [expr {int(floor(([tcl::mathfunc::max {*}$east_edges] - $tm1_width / 2 - $tm1_pitch / 2 - $core_x0 - $tm1_offset) / $tm1_pitch))}]
set tm1_count  [expr {$tm1_last - $tm1_first + 1}]

# The ring stands between the die edge and the core: TopMetal1 on the west
# and east sides, TopMetal2 on the south and north sides, where the supply
# taps sit.
set ring_width   10.0
set ring_spacing 6.0
set ring_offset  3.0

define_pdn_grid -name die -voltage_domains CORE -pins {TopMetal2}

add_pdn_ring -grid die -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset

add_pdn_stripe -grid die -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Spine and channel
add_pdn_stripe -grid die -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {$tm1_offset + $tm1_first * $tm1_pitch}] -spacing [expr {$tm1_pitch / 2 - $tm1_width}] \
  -number_of_straps $tm1_count -extend_to_core_ring

# The side margins carry the current from the corner taps to the straps
# over the partitions, so each is filled with four 25 um straps. VDD, the
# rail with the higher drop, takes the outer strap on both sides.
set margin_strap 25.0
foreach {x0 x1 first} [list [expr {$core_x0 + 2}] [expr {[tcl::mathfunc::min {*}$west_edges] - 3}] POWER \
                            [expr {[tcl::mathfunc::max {*}$east_edges] + 3}] [expr {$core_x1 - 2}] GROUND] {
  set gap [expr {floor(100 * ($x1 - $x0 - 4 * $margin_strap) / 3) / 100}]
  add_pdn_stripe -grid die -layer TopMetal1 -width $margin_strap -pitch [expr {2 * ($margin_strap + $gap)}] \
    -offset [expr {$x0 + $margin_strap / 2 - $core_x0}] -spacing $gap -starts_with $first \
    -number_of_straps 2 -extend_to_core_ring
}

# The first spine row's VDD rail lies beside the partitions' TopMetal1
# obstruction, where the spine's straps cannot reach down far enough for a
# via stack, so narrow Metal2 straps tie it to the VDD rail above. Without
# them it is fed only from the margins and the channel.
add_pdn_stripe -grid die -layer Metal2 -width 1.0 -pitch $tm1_pitch -nets VDD \
  -offset [expr {$tm1_offset + $tm1_first * $tm1_pitch + $tm1_pitch / 2 + $tm1_width / 2 + 3}] \
  -number_of_straps $tm1_count

# TopMetal2 pattern, in three parts around the pairs at the spine's edges
set south_pair [expr {int(floor(($spine_bottom - $core_y0 - $tm2_offset) / $tm2_pitch))}]
set north_pair [expr {int(floor(($spine_top - $core_y0 - $tm2_offset) / $tm2_pitch))}]
foreach {first count} [list 0 $south_pair [expr {$south_pair + 1}] [expr {$north_pair - $south_pair - 1}]] {
  add_pdn_stripe -grid die -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
    -offset [expr {$tm2_offset + $first * $tm2_pitch}] -spacing $tm2_spacing \
    -number_of_straps $count -extend_to_core_ring
}
add_pdn_stripe -grid die -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset [expr {$tm2_offset + ($north_pair + 1) * $tm2_pitch}] -spacing $tm2_spacing \
  -extend_to_core_ring

# One TopMetal2 strap between two heights
#
# TopMetal2 wider than 30 um needs slits (Slt.c.TM2), which pdngen does not
# draw, so a wider strap is laid as two with 5 um between them. On top-r7 the
# south VDD strap (35.5 um) and the spine's north VDD strap (32.7 um) broke
# the rule.
proc tm2_strap {net bottom top} {
  upvar core_y0 core_y0 core_y1 core_y1
  set pieces [list $bottom $top]
  if {$top - $bottom > 30.0} {
    set middle [expr {($bottom + $top) / 2}]
    set pieces [list $bottom [expr {$middle - 2.5}] [expr {$middle + 2.5}] $top]
  }
  foreach {low high} $pieces {
    add_pdn_stripe -grid die -layer TopMetal2 -width [expr {$high - $low}] -nets $net \
      -pitch [expr {$core_y1 - $core_y0}] -offset [expr {($low + $high) / 2 - $core_y0}] \
      -extend_to_core_ring
  }
}

# Spine edges: the VSS strap at the south edge reaches up over the ends of
# the spine's VSS straps, and the VDD strap at the north edge down over the
# ends of its VDD straps, so that the spine's TopMetal1 joins the straps over
# the partitions' pins.
set south_vss    [expr {$core_y0 + $tm2_offset + $south_pair * $tm2_pitch}]
set north_vss    [expr {$core_y0 + $tm2_offset + $north_pair * $tm2_pitch}]
set south_bridge [expr {$spine_bottom + 8.0}]
set north_bridge [expr {$spine_top - 6.0}]
tm2_strap VSS [expr {$south_vss - $tm2_width / 2}] $south_bridge
tm2_strap VDD [expr {$south_bridge + 5.0}] [expr {$south_vss + $tm2_pitch / 2 + $tm2_width / 2}]
tm2_strap VSS [expr {$north_vss - $tm2_width / 2}] [expr {$north_bridge - 5.0}]
tm2_strap VDD $north_bridge [expr {$north_vss + $tm2_pitch / 2 + $tm2_width / 2}]

# The south VDD taps sit on the outer ring. A wide VDD strap between the VSS
# ring and the first VSS strap takes their current along the south edge,
# joined to the ring by the TopMetal1 stubs and to the lower ends of the
# south partitions' pins.
tm2_strap VDD [expr {$core_y0 - $ring_offset + 5.0}] [expr {$core_y0 + $tm2_offset - $tm2_width / 2 - 5.0}]

# A stack from a rail to a 12 um strap would take the strap's whole width on
# Metal2 to Metal5. At the 40 um pitch that closed 60% of the vertical
# Metal2 and Metal4 tracks in the spine, and top-r6's detailed routing ended
# on 58 shorts there against the stacks. Eight cuts close 19% of them.
# Four closed 9% but took the VSS drop of top-r7 from 1.20% to 1.38% (run
# record "Causes of the top's IR drop on top-r7").
add_pdn_connect -grid die -layers {Metal1 Metal2}
add_pdn_connect -grid die -layers {Metal1 TopMetal1} -max_columns 8
add_pdn_connect -grid die -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5
# straps cross them and reach the TopMetal1 straps overhead. Metal5 is the
# only horizontal layer over the SRAMs, where the through bus crosses them:
# at a 20 um pitch global routing overflowed there (85 of 97 gcells), so the
# straps of each rail stand 40 um apart.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0 \
  -spacing 18.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Their supply pins are TopMetal1 straps: vias join them to TopMetal2
define_pdn_grid -name partition -macro -cells mset_tracker -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
