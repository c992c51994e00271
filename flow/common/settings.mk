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

# Wire and via RC per corner, fitted to sign-off's extraction of a routed
# partition (run record "Wire RC calibrated to sign-off's extraction"). The platform's values read
# wires 1.5 to 5.7 times as resistive as extracted.
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/layer_rc.tcl

# The platform's tracks miss the cells' grid: these pitches fit it.
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 0

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Setup margins cover what the estimate still reads short of sign-off's
# extraction: 0.3 ns at placement and behind the tree, 0.1 ns on the global
# route's parasitics.
export HOLD_SLACK_MARGIN  = 0.03
export SETUP_SLACK_MARGIN = 0.3
export GRT_SETUP_MARGIN   = 0.1
export TNS_END_PERCENT    = 100

# The stock placement stages drop HOLD_SLACK_MARGIN, so repair_modes.tcl
# reads it under a name of its own. At global route the partition repairs
# hold to 0.1 ns: on tracker-r16 sign-off read 0.1 ns less than the flow
# at the fast corner (-0.073 ns on 32 scan inputs).
export HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export GRT_HOLD_MARGIN = 0.1

# Setup repair without its rebuffer move. In this OpenROAD release the move
# strings buffers on a net that it cannot close, 41 buf_1 in a row on the
# top's strain-buffer arbiter behind the tree, with the fitted wire RC too.
# Bounding its passes (50, 20) gave runs of 46 and 47, and barring buf_1 a
# run of 37 buf_2. Split-load buffering stays, and repair_design buffers the
# long nets (run record "Repair and rebuffer runs").
export REPAIR_SETUP_ARGS = -sequence unbuffer,sizeup,swap,clone,split

# Slew and capacitance are repaired 20% inside the limits, since sign-off's
# extraction reads more capacitance than the estimate. Repair buffers no
# wire under 1,650 um for its length: below that the kit's buffers add delay
# (RSZ-0065), and at 800 um tracker-r17's global-route repair put 472
# buffers into 425 nets and took the estimate from -0.39 to -2.41 ns.
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 20
export MAX_WIRE_LENGTH = 1650

# Scan hops longer than this from a flop with functional loads get a buffer
# of their own (scan_stitch.tcl).
export SCAN_HOP_BOUND = 100
