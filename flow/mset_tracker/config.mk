# =============================================================================
# config.mk : tracker partition flow setup
# =============================================================================

PROJECT_ROOT ?= $(CURDIR)

export DESIGN_NAME     = mset_tracker
export DESIGN_NICKNAME = mset_tracker

include $(PROJECT_ROOT)/flow/common/settings.mk

# The partition of record (tracker-r32 and its routed repair) ran at seven
# threads beside another run; the count is pinned to it, so that the flow
# gives the same database again.
export NUM_CORES = 7

# Hold is repaired to 0.1 ns behind the tree, and not at global route
# (global_route.tcl). On tracker-r16, repaired to 0.03 ns, sign-off read
# -0.073 ns at the fast corner on 32 scan inputs.
export HOLD_MARGIN = 0.1

# No repair on the global route's parasitics (global_route.tcl). From the
# same tree database tracker-r19 read -0.81 ns at global route before repair
# and -3.53 ns after slew, capacitance and setup repair and the reroute of
# the changed nets; tracker-r18, with hold repair as well, -2.75 ns.
export TRACKER_GRT_REPAIR = 0

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/tracker/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/mset_tracker.func.sdc

SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline from synthesis with Booth multipliers and prefix adders: 627,000
# um2 of cells once the ABC buffers are out, and four macros of 150,650 um2,
# at 54% give a core of 2.28 mm2, which is 1,848 x 1,232 um at 1.5:1 on the
# site grid. The die adds a margin of one row and about 10 um on each side,
# for the pins and the top's router.
export DIE_AREA  = 0 0 1868.16 1254.54
export CORE_AREA = 10.08 11.34 1858.08 1243.20

# The far macro row is flush with the north edge of the core and the near
# row stands MIDDLE_BAND below it; the logic band takes the rest, at least
# LOGIC_BAND. The middle band holds only the far row's read capture and the
# wires to its pins (run record "Partition bands"). The 228 nets between the
# middle band and the loop band cross the near row in the gap between its
# macros: 40 um gave about 100 usable vertical tracks on Metal2 and Metal4,
# and global routing overflowed 75 gcells (tracker-r13); 120 um gives about
# 300 and none (tracker-r14).
export LOGIC_BAND  = 330
export MIDDLE_BAND = 100
export COLUMN_GAP  = 120
export MACRO_HALO  = 10

export PIN_PITCH   = 2.40
export PIN_LAYER_H = Metal3
export PIN_LAYER_V = Metal4

export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/mset_tracker/floorplan.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/mset_tracker/pdn.tcl

# Floorplan targets that the check script holds the placed design to.
export UTILIZATION      = 54
export UTILIZATION_MAX  = 66
export MACRO_COUNT      = 4
export PIN_SIDE         = bottom
export TOP_SIGNAL_LAYER = Metal5
export TOP_SUPPLY_LAYER = TopMetal1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60
export IO_PLACER_H   = $(PIN_LAYER_H)
export IO_PLACER_V   = $(PIN_LAYER_V)

# Four chains on the scan ports that the RTL declares, stitched once global
# placement has put the flops in their places.
export SCAN_CHAINS           = 4
export SCAN_PORT_BUFFER      = sg13g2_buf_2
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/mset_tracker/global_place_pre.tcl

# The correlators' fence during global placement (bands.tcl), at most
# CORRELATOR_HEIGHT (um) tall below the near row and as wide as its density
# needs. With the carry-save products (242,796 um2 of cells) a fence 1,000 um
# wide stood 405 um tall, and the lag step, quality and energy units around
# it read -1.33 ns behind the tree after repair (tracker-r31); 322 um tall
# and 1,257 um wide, +0.221 ns (tracker-r32).
export CORRELATOR_FENCE  = 1
export CORRELATOR_HEIGHT ?= 322
# With the middle band fenced, the placer's congestion estimate counts the
# far row's nets over the near row and inflated the cells by 80%, which
# spread the multipliers and read -4.0 ns at placement against -1.1 ns
# without it. Global routing then had no overflow.
export GPL_ROUTABILITY_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/mset_tracker/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/connect_supplies.tcl

# Placement repair: setup in functional mode, then hold in every mode.
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_COMMON)/place_repair_pre.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/place_repair_post.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Partition signals stay on Metal1 to Metal5; TopMetal1 carries the grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too. clock.tcl parks the macro
# clock pins before the tree and hangs them on an early branch after it.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# Leaf clusters at most 50 um across. Along the middle band a cluster of
# eight capture flops spread over one leaf net, and its far end read 182 ps
# of clock slew at typical against 150 ps.
export CTS_CLUSTER_DIAMETER   = 50
export SKIP_CTS_REPAIR_TIMING = 1
export TRACKER_SDC            = $(SDC_FILE)
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/mset_tracker/clock.tcl

# Clock offsets at the correlators' gates (skew.tcl): the operand registers
# earlier, the product and pair-sum registers later, in ns at the slow
# corner, from the slacks of the stages around the multipliers.
export CORRELATOR_SKEW    ?= 0
export SKEW_OPERAND_EARLY ?= 0.9
export SKEW_PRODUCT_LATE  ?= 0.35
export SKEW_SUM_LATE      ?= 0.15

# SRAM inputs whose driver stands farther than this (um) get a buffer beside
# the macro (sram_inputs.tcl); 0 leaves them as placed.
export SRAM_INPUT_DISTANCE ?= 100

# Register clock leaves whose driver stands farther than this (um) from the
# registers get a buffer at their centre (clock_leaves.tcl); 0 leaves them.
# At 200 um, tracker-r34 (tracker-r32's placement) split 43 leaves and left
# one clock pin over 150 ps at typical against tracker-r32's 11, and read
# setup as tracker-r32 did; the partition of record, tracker-r32, was built
# without it, and the routed repair splits the leaves that its extraction
# finds over the target.
export CLOCK_LEAF_REACH ?= 0
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/mset_tracker/clock.tcl

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/mset_tracker/route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/release_clock_branch.tcl

# A few gcells at the port edge, where the writer meets the line ports, stay
# over capacity after the congestion iterations. The detailed router settles
# them, so global routing goes on with them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Global routing and its repair run in global_route.tcl, in place of the
# stock step, whose incremental reroutes do not allow the congestion above.
export SKIP_INCREMENTAL_REPAIR = 1

# Fillers only. Decap cells placed after detailed routing break Metal1
# spacing on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair on the routed database (eco.tcl, TRACKER_ECO=1), with the typical
# corner loaded too, at which sign-off limits the clock pins' slew to 150 ps.
# The tree's buffer splits a leaf whose sinks read over the target.
export ECO_CLOCK_BUFFER      = sg13g2_buf_16
export ECO_CLOCK_SLEW_TARGET = 0.135
export ECO_SETUP_MARGIN      = 0.1
export ECO_HOLD_MARGIN       = 0.05
export ECO_LAYER_ADJUSTMENTS = Metal2 0.30 Metal3 0.20 Metal4-Metal5 0.05
