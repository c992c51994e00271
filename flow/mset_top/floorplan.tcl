# =============================================================================
# floorplan.tcl : top level die, macros, spine fences and pins
# =============================================================================

# The flow sources this file twice. Before initialize_floorplan it derives
# the die from the partition outline. After it, it replaces the flops by scan
# flops and places the partitions, the SRAMs, the spine fences and the pins.

source $::env(FLOW_COMMON)/floorplan_util.tcl

set block [ord::get_db_block]

# Multiple of step by round, floor or ceil. The tolerance keeps a value
# that is already on the grid where it is.
proc grid_snap {value step {how round}} {
  set units [expr {$value / $step}]
  switch $how {
    floor   { set units [expr {floor($units + 1e-9)}] }
    ceil    { set units [expr {ceil($units - 1e-9)}] }
    default { set units [expr {round($units)}] }
  }
  return [expr {$units * $step}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Instances whose names match any of the patterns
proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

set partitions [instances_of mset_tracker]
if {[llength $partitions] != 4} {
  utl::error FLW 601 "[llength $partitions] instances of mset_tracker, 4 expected"
}
set seed_sram   [find_macro *u_seed_buffer*]
set strain_sram [find_macro *u_strain_buffer*]

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set sram_width       [um [[$seed_sram getMaster] getWidth]]
set sram_height      [um [[$seed_sram getMaster] getHeight]]

set site_width  0.48
set row_height  3.78
set track_pitch 0.42

set channel     $::env(CHANNEL_WIDTH)
set strip       $::env(ESCAPE_STRIP)
set edge_margin $::env(EDGE_MARGIN)
set aspect      $::env(DIE_ASPECT)
set core_inset  $::env(CORE_INSET)

# The spine holds an SRAM and its pin escape strip. Each SRAM's far edge
# abuts the partition row that its pins face away from.
set spine_height [expr {$sram_height + $strip}]

# Two partitions and the channel across, two rows and the spine upwards,
# then the shorter side grows to the aspect ratio.
set width  [expr {2 * $partition_width + $channel + 2 * $edge_margin}]
set height [expr {2 * $partition_height + $spine_height + 2 * $edge_margin}]
if {$width / $height > $aspect} {
  set height [expr {$width / $aspect}]
} else {
  set width [expr {$height * $aspect}]
}
set width  [grid_snap $width $site_width ceil]
set height [grid_snap $height $track_pitch ceil]

set margin_x [expr {($width - 2 * $partition_width - $channel) / 2}]
set margin_y [expr {($height - 2 * $partition_height - $spine_height) / 2}]

# -----------------------------------------------------------------------------
# Die and core, before initialize_floorplan
# -----------------------------------------------------------------------------

if {[[$block getDieArea] dx] == 0} {
  set core_x [grid_snap $core_inset $site_width ceil]
  set core_y [grid_snap $core_inset $track_pitch ceil]
  set rows   [expr {floor(($height - 2 * $core_y) / $row_height)}]
  set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
    [expr {$width - $core_x}] [expr {$core_y + $rows * $row_height}]]
  utl::info FLW 602 [format "die %.2f x %.2f um (%.3f:1) from partitions of\
    %.2f x %.2f, channel %.1f, spine %.2f, margins %.2f and %.2f" \
    $width $height [expr {$width / $height}] $partition_width \
    $partition_height $channel $spine_height $margin_x $margin_y]
  return
}

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set west_x       [grid_snap $margin_x $site_width floor]
set east_x       [grid_snap [expr {$west_x + $partition_width + $channel}] $site_width floor]
set channel_west [expr {$west_x + $partition_width}]
set channel_east $east_x
set south_y      [grid_snap $margin_y $track_pitch floor]
set spine_bottom [expr {$south_y + $partition_height}]
set spine_top    [grid_snap [expr {$spine_bottom + $spine_height}] $track_pitch ceil]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# The kit's scan replacement fails once the power grid is built, so it runs
# here, ahead of the fences, which are sized for the scan flops.
scan_replace

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# North row R0 and south row MX, so that the ports of every partition, on its
# south edge, face the spine
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 603 [format "%-12s %s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

foreach inst $partitions x [list $west_x $east_x $west_x $east_x] \
    y [list $spine_top $spine_top $south_y $south_y] orient {R0 R0 MX MX} {
  place_fixed $inst $x $y $orient
}

# -----------------------------------------------------------------------------
# Seed and strain SRAMs
# -----------------------------------------------------------------------------

# Both hang from the north row with their pins down, on whole rows, so the
# escape strip below them runs along the spine on every layer. The seed SRAM
# stands beside the central channel. The strain SRAM stands east of the east
# partitions' pins: beside the channel (top-r7) it left the spine there only
# its 170 um strip and Metal5 over the SRAM for every net between the east
# partitions and the units west of it, and global routing overflowed under
# its east half (28 gcells on top-r7, 121 with eight-cut rail stacks).
proc pin_span {insts} {
  set xs {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend xs [um [$box xMin]] [um [$box xMax]]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set sram_gap 20.0
lassign [pin_span [lrange $partitions 1 1]] east_pin_x0 east_pin_x1
set seed_x   [grid_snap [expr {$channel_west - $sram_width}] $site_width floor]
set strain_x [grid_snap [expr {$east_pin_x1 + $sram_gap}] $site_width ceil]
set sram_y   [expr {$core_y0 + [grid_snap [expr {$spine_top - $sram_height - $core_y0}] $row_height floor]}]
if {$strain_x + $sram_width > $east_x + $partition_width} {
  utl::error FLW 608 [format "strain SRAM at %.1f um runs past the east partitions" $strain_x]
}

place_fixed $seed_sram   $seed_x   $sram_y R0
place_fixed $strain_sram $strain_x $sram_y R0

# Partition pins must not lie behind an SRAM's far edge, where no wire
# reaches them
foreach sram [list $seed_sram $strain_sram] row_y [list $spine_top $spine_top] {
  set box [$sram getBBox]
  set blocked 0
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box xMax] > [$box xMin] && [$pin_box xMin] < [$box xMax] &&
          abs([um [$pin_box yMin]] - $row_y) < 1.0} {
        incr blocked
      }
    }
  }
  if {$blocked} {
    utl::error FLW 604 "$blocked partition pins lie behind [$sram getName]"
  }
}

# -----------------------------------------------------------------------------
# Spine fences
# -----------------------------------------------------------------------------

# Each unit gets a fence in the middle band of the spine, beside the SRAMs
# and never over them, wide enough to hold its cells at the fence density.
# The strips between the band and the partition rows stay free for the
# buffers' port registers, which belong in front of the partitions' pins.
set ::fence_density $::env(FENCE_DENSITY)
set port_strip      $::env(PORT_STRIP)
set ::band          [list [expr {$spine_bottom + $port_strip}] [expr {$spine_top - $port_strip}]]
set fence_gap       10.0

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc fence_width {insts} {
  lassign $::band bottom top
  set width [expr {[cell_area $insts] / $::fence_density / ($top - $bottom)}]
  return [grid_snap [expr {max(10.0, $width)}] 0.48 ceil]
}

# Span of a fence that starts at x and grows east (1) or west (-1), in
# increasing order
proc fence_span {x direction insts} {
  set far [expr {$x + $direction * [fence_width $insts]}]
  return [lsort -real [list $x $far]]
}

proc make_fence {name insts x0 x1} {
  if {![llength $insts]} {
    utl::error FLW 605 "no instance for the fence $name"
  }
  lassign $::band bottom top
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $bottom] [dbu $x1] [dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 606 [format "fence %-12s %5d cells %8.0f um2, x %7.1f to %7.1f" \
    $name [llength $insts] [cell_area $insts] $x0 $x1]
}

set thru_stage1 [instances_matching {u_through_bus/stage1* u_through_bus/u_stage1*}]
set thru_stage2 [instances_matching {u_through_bus/thru_out* u_through_bus/u_stage2*}]
set ahb_cdc     [instances_matching {u_ahb_regs/* u_cfg_cdc/* u_ahb_reset_sync/* u_core_reset_hclk_sync/*}]
set input_dist  [instances_matching {u_input_dist/*}]
set bist        [instances_matching {u_mbist_ctrl/*}]
set strain      [lmap inst [instances_matching {u_strain_buffer/*}] {
  expr {[[$inst getMaster] isBlock] ? [continue] : $inst}
}]

# West of the seed SRAM the input distribution and then the AHB registers
# and CDC pack westward from it. The strain buffer and then the BIST
# controller pack westward from the strain SRAM. Left free, the strain
# buffer spread between the partitions' pins and its SRAM, and its
# arbiter's one-cycle paths crossed that 1.5 mm three times (-5.0 ns behind
# the tree, top-r9).
lassign [fence_span [expr {$seed_x - $fence_gap}] -1 $input_dist] dist_x0 dist_x1
lassign [fence_span [expr {$dist_x0 - $fence_gap}] -1 $ahb_cdc] ahb_x0 ahb_x1
lassign [fence_span [expr {$strain_x - $fence_gap}] -1 $strain] strain_x0 strain_x1
lassign [fence_span [expr {$strain_x0 - $fence_gap}] -1 $bist] bist_x0 bist_x1

# The through-bus stages stand at a third and two thirds of the die, which
# makes the three segments of the bus alike, unless the AHB fence or the
# BIST fence pushes them toward the centre.
set stage1_width [fence_width $thru_stage1]
set stage2_width [fence_width $thru_stage2]
set stage1_x1 [grid_snap [expr {min($width / 3 + $stage1_width / 2, $ahb_x0 - $fence_gap)}] $site_width floor]
set stage2_x0 [grid_snap [expr {min(2 * $width / 3 - $stage2_width / 2, $bist_x0 - $fence_gap - $stage2_width)}] $site_width floor]

make_fence thru_stage1 $thru_stage1 [expr {$stage1_x1 - $stage1_width}] $stage1_x1
make_fence ahb_cdc     $ahb_cdc     $ahb_x0  $ahb_x1
make_fence input_dist  $input_dist  $dist_x0 $dist_x1
make_fence bist        $bist        $bist_x0 $bist_x1
make_fence strain      $strain      $strain_x0 $strain_x1
make_fence thru_stage2 $thru_stage2 $stage2_x0 [expr {$stage2_x0 + $stage2_width}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set ::die [list $width $height]

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# One row of pins centred on a point of an edge. Neighbours alternate between
# two layers of the edge's direction one track apart, so each layer has its
# pins two tracks apart. Returns the far end of the row.
proc place_pin_row {ports edge center} {
  lassign $::die width height
  if {$edge in {south north}} {
    set layers {Metal2 Metal4}
    set pitch  0.48
    set size   {0.2 0.8}
  } else {
    set layers {Metal3 Metal5}
    set pitch  0.42
    set size   {0.8 0.2}
  }
  set start [grid_snap [expr {$center - ([llength $ports] - 1) * $pitch / 2}] $pitch]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      south { set location [list $along 0.4] }
      north { set location [list $along [expr {$height - 0.4}]] }
      west  { set location [list 0.4 $along] }
      east  { set location [list [expr {$width - 0.4}] $along] }
    }
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] \
      -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return [expr {$start + $index * $pitch}]
}

set iq_ports     [ports_matching {s_iq_* clk rst_n}]
set ahb_ports    [ports_matching {h* irq}]
set strain_ports [ports_matching {m_strain_*}]
set thru_in      [ports_matching {thru_in_*}]
set thru_out     [ports_matching {thru_out_*}]
set scan_west    [ports_matching {scan_in* scan_en test_mode}]
set scan_east    [ports_matching {scan_out*}]

# IQ input and clk at the foot of the central channel, strain output at its
# head, AHB-Lite from the south-west corner eastward, so that its row starts
# below the west margin, which takes it north. The through bus crosses the
# die at spine height, with the scan ports beside it.
set center_x     [expr {($channel_west + $channel_east) / 2}]
set spine_center [expr {($spine_bottom + $spine_top) / 2}]
set ahb_center   [expr {2.0 + ([llength $ahb_ports] - 1) * 0.24}]

place_pin_row $iq_ports     south $center_x
place_pin_row $ahb_ports    south $ahb_center
place_pin_row $strain_ports north $center_x
set west_end [place_pin_row $thru_in  west $spine_center]
set east_end [place_pin_row $thru_out east $spine_center]
place_pin_row $scan_west west [expr {$west_end + 5 + [llength $scan_west] * 0.21}]
place_pin_row $scan_east east [expr {$east_end + 5 + [llength $scan_east] * 0.21}]

set placed [concat $iq_ports $ahb_ports $strain_ports $thru_in $thru_out $scan_west $scan_east]
foreach port [ports_matching *] {
  if {$port ni $placed} {
    utl::error FLW 607 "port $port is in no pin group"
  }
}
