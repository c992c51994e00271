# =============================================================================
# config.mk : top level flow setup
# =============================================================================

PROJECT_ROOT ?= $(CURDIR)
TOP_FLOW      = $(PROJECT_ROOT)/flow/mset_top

export DESIGN_NAME     = mset_top
export DESIGN_NICKNAME = mset_top

include $(PROJECT_ROOT)/flow/common/settings.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The partition RTL stays out: mset_tracker is a black box from its Liberty.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/mset_top.func.sdc

# Units keep their instance names, so that the floorplan finds their cells.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

# Abstract and timing views of the placed or routed partition
TRACKER_VIEWS ?= $(PROJECT_ROOT)/build/mset_tracker/results/ihp-sg13g2/mset_tracker/base

export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(SRAM).lef \
                              $(TRACKER_VIEWS)/mset_tracker.lef
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(SRAM).gds \
                              $(TRACKER_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                              $(TRACKER_VIEWS)/mset_tracker_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                              $(TRACKER_VIEWS)/mset_tracker_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib \
                              $(TRACKER_VIEWS)/mset_tracker_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# floorplan.tcl derives the die from the partition outline before
# initialize_floorplan and places every macro, fence and pin after it, so
# the macro placer skips.
#
# Beside each SRAM only the escape strip is open below Metal5, and every
# east-west wire of the spine (about 660 partition port nets from each side
# and the through bus) crosses the SRAMs near the centre. With a 70 um strip
# global routing overflowed there and detoured across the partitions, so the
# strip is 170 um.
export CHANNEL_WIDTH = 50
export ESCAPE_STRIP  = 170
export EDGE_MARGIN   = 40
export DIE_ASPECT    = 1.4
export CORE_INSET    = 30
export FENCE_DENSITY = 0.6
export PORT_STRIP    = 40

export PRE_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW)/pdn.tcl
export MACRO_PLACE_HALO   = 10 10

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The spine is sparse: the placer works on wire length at half density,
# without routability inflation. Its timing-driven mode stops with RSZ-2008
# (wire step options empty) once the spine has fences, so timing is left to
# the repair after placement and after the tree.
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 0
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/place.tcl

# The partitions bring chains 0 to 15 to the top's ports. The top's own
# flops form chains 16 to 18 on clk and chain 19 on hclk, stitched once
# global placement has put them in their places.
export SCAN_CHAINS       = 4
export SCAN_FIRST_CHAIN  = 16
export SCAN_DOMAINS      = clk 3 hclk 1
export SCAN_PORT_BUFFER  = sg13g2_buf_2

# A cell that global placement leaves inside a fence it does not belong to
# can be a fence width away from the nearest free site, and a member that
# it leaves at one end of its fence can be most of the fence's 282 um
# height away: with 100 um the legalizer gave up on
# u_mbist_ctrl/state_q[4] at the south end of the BIST fence (DPL-0017).
# The placement improver moves fence members out of their fences, so it
# stays off.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 300}
export ENABLE_DPO            = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/connect_supplies.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# With the tree's non-default rule on its root nets, global routing left 80
# gcells over beside the strain SRAM, and took the rule off one net at a time
# there, starting its 30 iterations again each time. Without it 27 were left
# after the first 30. CTS_ARGS replaces the settings above, so they are
# repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 50 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(SDC_FILE)
export PRE_CTS_TCL            = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals route up to TopMetal1; TopMetal2 carries power only.
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl

# As in the partition, the repair in the global-route step is skipped. Its
# parasitics are no nearer extraction than the tree's estimate, and at the
# partition it stopped with DRT-9419.
export SKIP_INCREMENTAL_REPAIR = 1

# Global routing still leaves overflow beside the strain SRAM, where its
# pin edge meets the spine's east-west wiring, so its guides go to the
# detailed router as they are.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Detailed routing of top-r5 reached 2 violations by its 39th iteration and
# held there to the 46th, with stubborn-tile iterations of up to 29 minutes.
# With the stronger grid (top-r6) the iterations after the 9th took 6 to 13
# minutes at 150 to 230 violations. It stops after 20 and leaves what
# remains to the sign-off's DRC and to a later repair.
export DETAILED_ROUTE_END_ITERATION = 20

# Antennas are repaired at global route only. A repair after detailed
# routing restarts the router: on top-r11 its first round left 22 to 25
# violations after 20 iterations and its second began at 46, so it was
# stopped (top-r5b: 2 to 14,250). top-r10 ended with 38 antenna nets.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Fillers only. Decap cells placed after detailed routing break Metal1
# spacing on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair on the routed database (eco.tcl), with the typical corner loaded
# too, at which sign-off limits the clock pins' slew to 150 ps. A hold
# margin of 0.1 ns put 131 delay cells on top-r11, many of them in the row
# under the strain SRAM's pins, where the router then left 5 violations on
# one SRAM input; 0.05 ns put 27.
export ECO_CLOCK_BUFFER      = sg13g2_buf_16
export ECO_CLOCK_SLEW_TARGET = 0.135
export ECO_SETUP_MARGIN      = 0.1
export ECO_HOLD_MARGIN       = 0.05
export ECO_ANTENNA_ROUNDS    = 0
