# =============================================================================
# clock.tcl : top level clock plan and repair after the tree
# =============================================================================

# Clock plan
#
# clk enters at the foot of the central channel and feeds the spine's
# registers, the four partitions' clk pins and both SRAMs. hclk enters near
# the south-west corner and feeds only the AHB registers and the hclk side of
# the CDC, all in the ahb_cdc fence. In scan shift both run at 25 MHz on the
# same trees.
#
# The partitions' clk pins sit at their spine edges. Each partition's view
# holds its own tree's insertion delay, so the top drives those pins early by
# that delay and balances the partitions' flops against its own.
#
# Every SRAM clock pin, functional and BIST, is clocked 0.8 to 1.0 ns ahead
# of the spine flops at the slow corner. The tree builder puts SRAMs on the
# macro tree with the partitions, so the SRAM clock pins are taken off the
# net before the tree is built and hung, after it, on a branch of their own
# that leaves the tree early enough for the offset.
#
# Leaves take at most 8 sinks (the kit's fanout limit of 8) and the root
# buffers stand 100 um apart. Gated branches stay behind their
# sg13g2_slgcp_1 gates, whose test enable is scan_en.
#
# The tree builder buffers a long root net along the straight line from the
# port to the sinks. For hclk that line crosses the south-west partition, and
# the legalizer cannot move a buffer out from deep inside it (DPL-0036). The
# root repeaters of hclk must therefore be placed by hand in the west margin,
# where AHB-Lite runs north, before the tree is built.

# The flow sources this file before and after the tree, in one session.

source $::env(FLOW_COMMON)/early_clock.tcl

# -----------------------------------------------------------------------------
# Before the tree
# -----------------------------------------------------------------------------

# The spine fences have placed their units. Tree and repair buffers join no
# fence, so the fences are released, and buffers may stand beside the flops
# that they drive.
if {![info exists ::fences_released]} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  set ::fences_released 1

  park_sram_clocks clk {A_CLK A_BIST_CLK}
  return
}

# -----------------------------------------------------------------------------
# Early SRAM clock
# -----------------------------------------------------------------------------

# The SDC's ideal SRAM clock latency stays on the pins across read_sdc, and
# a latency set on a pin replaces the tree's arrival there. Left in place
# (up to tracker-r15 and top-r9) it timed every SRAM clock pin at -0.9 ns
# against the tree's 1.5 ns or so, from the tree to the final database.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
unset_clock_latency [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ *CLK"]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

build_sram_clock_branch clk 1

# -----------------------------------------------------------------------------
# Wide tree roots
# -----------------------------------------------------------------------------

# Below each of the input distribution's clock gates the tree builder hung
# all 16 leaf buffers on the root buffer (top-r7), over the kit's fanout
# limit of 8. The leaves of such a root are split, by place along x, between
# copies of the root buffer that it then drives.
proc split_wide_clock_roots {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net   [$output getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set count [llength $loads]
    if {$count <= $limit} continue
    set groups [expr {int(ceil($count / double($limit)))}]
    set size   [expr {int(ceil($count / double($groups)))}]
    set loads  [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name    "[$inst getName]_split$group"
      set branch  [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      set buffer  [odb::dbInst_create $block [$inst getMaster] $name]
      set x 0
      set y 0
      foreach member $members {
        lassign [[$member getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        $member disconnect
        $member connect $branch
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
    incr split
  }
  utl::info FLW 650 "$split clock roots over a fanout of $limit split"
}
split_wide_clock_roots 8

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------

# The port budgets follow the tree and the SRAM branch, so the stock repair
# in the tree step is skipped and repair runs here, on propagated clocks with
# the SDC read again as sign-off reads it.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Detailed placement moved spine cells after the placement's repair, so
# slew and capacitance are repaired again ahead of timing.
source $::env(FLOW_COMMON)/repair_modes.tcl
report_setup_held "before repair"
repair_electrical
repair_setup_held $::env(SETUP_SLACK_MARGIN)
repair_setup_test_mode $::env(SETUP_SLACK_MARGIN)
repair_hold_free
report_rebuffer_runs "after repair"

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_setup_held "after repair"
