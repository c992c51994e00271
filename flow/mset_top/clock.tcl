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

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

build_sram_clock_branch clk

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
repair_design_helper
repair_timing_helper

source $::env(FLOW_COMMON)/rebuffer_chains.tcl
repair_without_chains
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
