# =============================================================================
# settings.mk : flow settings shared by every level
# =============================================================================

export PLATFORM    = ihp-sg13g2
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Threads are pinned so that run times compare between runs.
export NUM_CORES = 8

# Every stage writes its database, and make redoes a stage only when its
# inputs are newer.
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Repair sees the slow and the fast corner. Synthesis maps against the slow
# corner, which sets the period.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# ABC's area script maps for delay on this kit. The buffers that it adds are
# taken out at the floorplan, and repair puts back what placement needs.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Yosys's own generic ABC pass took 29 minutes on 37,000 cells, where the
# mapping pass after it took 17 seconds, so it is left out.
export SYNTH_ARGS = -noabc

# Radix-4 Booth multipliers and Kogge-Stone adders. Without Booth the
# partition came to 53,259 logic cells, over the 49,500 that its planned size
# allows; without the prefix adders every product and accumulator ended in a
# ripple carry of about 3.5 ns at the slow corner.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------

# The flow's SDC leaves scan_en and test_mode free, so that hold repair also
# covers the shift paths. Sign-off holds them by case analysis.
export SCAN_CONTROLS_FREE = 1

# The platform's tracks miss the cells' grid: these pitches fit it.
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 0

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  = 0.03
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT    = 100
