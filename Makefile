# =============================================================================
# Makefile : Mayenne-SET builds, checks and sign-off
# =============================================================================

export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME    ?= /opt/orfs/flow
export PDK_ROOT     ?= /opt/pdk

# Every result lands under BUILD, which is never committed.
BUILD ?= build

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage depends on the checksums of its sources, not on their dates, so a
# fresh checkout or a touched file redoes nothing whose content is the same.
STAMPS = $(BUILD)/stamps
sums   = $(patsubst %,$(STAMPS)/%.sum,$(1))

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

.PHONY: FORCE
FORCE:

.PHONY: all synth floorplan place early ci-flow check-floorplan
all: place

synth:     synth-tracker
floorplan: floorplan-tracker
place:     place-tracker
early:     early-tracker

# -----------------------------------------------------------------------------
# Tracker partition
# -----------------------------------------------------------------------------

TRACKER      = $(BUILD)/mset_tracker
TRACKER_RUN  = $(TRACKER)/results/ihp-sg13g2/mset_tracker/base
# The flow's stage targets named in one call run in order: -j 1 keeps
# make -j from starting them side by side.
TRACKER_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_ROOT)/flow/mset_tracker/config.mk \
               WORK_HOME=$(abspath $(TRACKER))

TRACKER_RTL  = $(wildcard rtl/common/*.sv rtl/tracker/*.sv)
TRACKER_SDC  = constraints/mset_tracker.func.sdc constraints/mset_tracker.common.sdc
TRACKER_CONF = flow/mset_tracker/config.mk flow/common/settings.mk flow/common/tracks.tcl

.PHONY: synth-tracker floorplan-tracker gp-tracker place-tracker early-tracker

synth-tracker:     $(TRACKER_RUN)/1_synth.odb
floorplan-tracker: $(TRACKER_RUN)/2_floorplan.odb
gp-tracker:        $(TRACKER_RUN)/3_3_place_gp.odb
place-tracker:     $(TRACKER_RUN)/3_place.odb

# Each stage reruns when its own scripts or the stage before it change.
$(TRACKER_RUN)/1_synth.odb: $(call sums,$(TRACKER_RTL) $(TRACKER_SDC) $(TRACKER_CONF))
	$(TRACKER_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TRACKER_RUN)/2_floorplan.odb: $(TRACKER_RUN)/1_synth.odb \
    $(call sums,flow/mset_tracker/floorplan.tcl flow/mset_tracker/pdn.tcl flow/common/floorplan_util.tcl)
	$(TRACKER_ORFS) do-floorplan

$(TRACKER_RUN)/3_3_place_gp.odb: $(TRACKER_RUN)/2_floorplan.odb \
    $(call sums,flow/common/scan_stitch.tcl flow/common/scan_order.py flow/mset_tracker/bands.tcl flow/mset_tracker/global_place_pre.tcl flow/mset_tracker/global_place_post.tcl)
	$(TRACKER_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TRACKER_RUN)/3_place.odb: $(TRACKER_RUN)/3_3_place_gp.odb $(call sums,flow/common/connect_supplies.tcl)
	$(TRACKER_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Setup and hold repair on the placed partition at both corners, the database
# whose timing the placement figures report
.PHONY: repair-tracker
repair-tracker: $(TRACKER_RUN)/3_6_place_repair_timing.odb

$(TRACKER_RUN)/3_6_place_repair_timing.odb: $(TRACKER_RUN)/3_place.odb \
    $(call sums,flow/common/place_repair_pre.tcl flow/common/place_repair_post.tcl flow/common/repair_modes.tcl)
	$(TRACKER_ORFS) do-3_6_place_repair_timing

# -----------------------------------------------------------------------------
# Tracker partition, clock tree to GDS
# -----------------------------------------------------------------------------

.PHONY: cts-tracker grt-tracker route-tracker final-tracker gds-tracker

cts-tracker:   $(TRACKER_RUN)/4_cts.odb
grt-tracker:   $(TRACKER_RUN)/5_1_grt.odb
route-tracker: $(TRACKER_RUN)/5_route.odb
final-tracker: $(TRACKER_RUN)/6_final.odb
gds-tracker:   $(TRACKER_RUN)/6_final.gds

$(TRACKER_RUN)/4_cts.odb: $(TRACKER_RUN)/3_place.odb \
    $(call sums,flow/mset_tracker/clock.tcl flow/mset_tracker/skew.tcl flow/mset_tracker/sram_inputs.tcl flow/common/clock_leaves.tcl flow/common/eco_procs.tcl flow/common/early_clock.tcl flow/common/repair_modes.tcl)
	$(TRACKER_ORFS) do-4_1_cts do-4_cts

$(TRACKER_RUN)/5_1_grt.odb: $(TRACKER_RUN)/4_cts.odb \
    $(call sums,flow/mset_tracker/route.tcl flow/mset_tracker/global_route.tcl flow/common/repair_modes.tcl \
      flow/common/release_clock_branch.tcl)
	$(TRACKER_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_tracker/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

$(TRACKER_RUN)/5_3_fillcell.odb: $(TRACKER_RUN)/5_1_grt.odb $(call sums,flow/common/release_clock_branch.tcl)
	$(TRACKER_ORFS) do-5_2_route do-5_3_fillcell

# Repair on the routed database, in the router's own session
# (eco_post.tcl): the loaded routing is routed again from its guides (the
# same guides, placement and thread count give the same wires), then up to
# two rounds repair the clock leaves, slew, capacitance, setup and hold on
# its extraction and route only the changed nets. tracker-r32 read -0.365 ns
# on that extraction, +0.096 ns after the first round (run record
# "Partition closure runs"). TRACKER_ECO=1 takes the older stage (eco.tcl),
# which routes every net again; TRACKER_ECO=0 takes the routing as it is.
TRACKER_ECO ?= post

ifeq ($(TRACKER_ECO),post)
$(TRACKER_RUN)/5_route.odb: $(TRACKER_RUN)/5_3_fillcell.odb \
    $(call sums,flow/mset_tracker/eco_post.tcl flow/common/eco_procs.tcl flow/common/extract_copy.tcl \
      flow/common/repair_modes.tcl flow/common/release_clock_branch.tcl)
	$(TRACKER_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_tracker/eco_post.tcl RUN_LOG_NAME_STEM=5_5_eco_post \
	  CORNERS="slow fast typ" ECO_POST_INPUT=5_3_fillcell ECO_ROUNDS=3
	cp $(TRACKER_RUN)/5_5_eco_post.odb $@
	cp $(TRACKER_RUN)/5_5_eco_post.sdc $(TRACKER_RUN)/5_route.sdc
else ifeq ($(TRACKER_ECO),1)
$(TRACKER_RUN)/5_route.odb: $(TRACKER_RUN)/5_3_fillcell.odb \
    $(call sums,flow/mset_tracker/eco.tcl flow/common/repair_modes.tcl)
	$(TRACKER_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_tracker/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  CORNERS="slow fast typ"
	cp $(TRACKER_RUN)/5_4_eco.odb $@
	cp $(TRACKER_RUN)/5_4_eco.sdc $(TRACKER_RUN)/5_route.sdc
else
$(TRACKER_RUN)/5_route.odb: $(TRACKER_RUN)/5_3_fillcell.odb
	$(TRACKER_ORFS) do-5_route do-5_route.sdc
endif

$(TRACKER_RUN)/6_final.odb: $(TRACKER_RUN)/5_route.odb
	$(TRACKER_ORFS) do-finish

$(TRACKER_RUN)/6_final.gds: $(TRACKER_RUN)/6_final.odb
	$(TRACKER_ORFS) do-gds

# Abstract and timing views for the top, one corner a session, from the
# routed partition. CI names the globally placed database instead. The slow
# corner's session writes the abstract, whose input pins then get the gate
# area behind them, so that the top's antenna check sees those gates.
TRACKER_VIEW_ODB ?= $(TRACKER_RUN)/6_final.odb

$(TRACKER_RUN)/mset_tracker_%.lib: $(TRACKER_VIEW_ODB) \
    $(call sums,flow/common/views.tcl flow/common/abstract_antenna.py $(TRACKER_SDC))
	$(TRACKER_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_CORNER=$* VIEW_ODB=$(abspath $(TRACKER_VIEW_ODB)) VIEW_DIR=$(abspath $(TRACKER_RUN))
	if [ "$*" = slow ]; then \
	  ABSTRACT_ODB=$(TRACKER_VIEW_ODB) ABSTRACT_LEF=$(TRACKER_RUN)/mset_tracker.lef \
	    openroad -python -exit flow/common/abstract_antenna.py; \
	fi

$(TRACKER_RUN)/mset_tracker.lef: $(TRACKER_RUN)/mset_tracker_slow.lib

.PHONY: views-tracker
views-tracker: $(TRACKER_RUN)/mset_tracker.lef $(TRACKER_RUN)/mset_tracker_slow.lib \
               $(TRACKER_RUN)/mset_tracker_fast.lib $(TRACKER_RUN)/mset_tracker_typ.lib

# Picture of the placed partition
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
KIT_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

.PHONY: image-tracker
image-tracker: $(TRACKER)/mset_tracker_placed.png

$(TRACKER)/mset_tracker_placed.png: $(TRACKER_RUN)/3_place.odb $(call sums,flow/common/layout_image.py)
	$(TRACKER_ORFS) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/common/layout_image.py \
	  -rd defin=$(TRACKER_RUN)/3_place.odb.def -rd png=$@ -rd width=1500 -rd height=1010 \
	  -rd lefs="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)"

# Picture of the routed partition
.PHONY: image-tracker-routed
image-tracker-routed: $(TRACKER)/mset_tracker_routed.png

$(TRACKER)/mset_tracker_routed.png: $(TRACKER_RUN)/6_final.odb $(call sums,flow/common/layout_image.py)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/common/layout_image.py \
	  -rd defin=$(TRACKER_RUN)/6_final.def -rd png=$@ -rd width=1500 -rd height=1010 \
	  -rd lefs="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)"

# Routed length of the nets across the near macro row against their half
# perimeter, on the routed partition
.PHONY: detour-tracker
detour-tracker: $(TRACKER_RUN)/6_final.odb
	@mkdir -p $(BUILD)/check
	DETOUR_ODB=$< DETOUR_OUT=$(BUILD)/check/band_detour.txt \
	  openroad -no_init -exit flow/check/band_detour.tcl

# Constraints and taps of the partition on its globally placed database.
early-tracker: $(TRACKER_RUN)/3_3_place_gp.odb
	signoff run signoff/mset_tracker.toml --early $< --out $(BUILD)/signoff/mset_tracker.early

# Floorplan and scan targets, on the detailed placement when it exists and
# on the global placement otherwise.
CHECK_ODB ?= $(firstword $(wildcard $(TRACKER_RUN)/3_place.odb) $(TRACKER_RUN)/3_3_place_gp.odb)

check-floorplan: $(CHECK_ODB)
	$(TRACKER_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check/floorplan_check.tcl \
	  RUN_LOG_NAME_STEM=floorplan_check CHECK_ODB=$(abspath $(CHECK_ODB))

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

# The top's flow defines synth-top, floorplan-top, place-top and early-top.
-include flow/mset_top/mset_top.mk

ifneq ($(wildcard flow/mset_top/mset_top.mk),)
synth:     synth-top
floorplan: floorplan-top
place:     place-top
early:     early-top
endif

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both levels from a clean checkout to GDS, then the sign-off command on each
# level and the project's own checks. Each step is a target of its own, so
# that make -j runs the partition's sign-off and the checks that need only
# the partition while the top is built. Every step runs even after a
# failure, so that one run lists every miss; its log, exit code and wall
# time land in SIGNOFF_LOGS, and the target fails if any step did.
#
# SIGNOFF_MODE picks the sign-off command's bars. By default each level runs
# the release bars (--release): nothing may be open, and every figure must
# equal the level's row in runs/signoff.csv, so that a rebuild from a clean
# checkout is held to the recorded run. On IHP a release of over 10,000
# cells leaves out the kit's extra DRC rules, which both levels exceed; the
# sign-off run that wrote the record (SIGNOFF_MODE=--record) runs them too,
# and the top's DRC then takes about three hours in one KLayout process.
SIGNOFF_MODE  ?= --release
SIGNOFF_CORES ?= 6
SIGNOFF_LOGS   = $(BUILD)/signoff_steps
TRACKER_FINAL  = $(TRACKER_RUN)/6_final
TOP_FINAL      = $(TOP_RUN)/6_final
TRACKER_VIEWS  = $(TRACKER_RUN)/mset_tracker.lef $(TRACKER_RUN)/mset_tracker_slow.lib \
                 $(TRACKER_RUN)/mset_tracker_typ.lib $(TRACKER_RUN)/mset_tracker_fast.lib

SIGNOFF_STEPS = tracker top tm2-top tm2-tracker outline-top outline-tracker scan-tracker \
                scan-top xcheck-rtl xcheck-final rdc flat-timing ir-instances \
                antenna-tracker antenna-top view-hold

step = @mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); echo "== $(1) started $$(date -u +%T)"; \
  ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; code=$$?; \
  echo "$(1) $$code $$start $$(date +%s)" > $(SIGNOFF_LOGS)/$(1).rc; \
  echo "== $(1) exit $$code after $$(( $$(date +%s) - start )) s"

$(SIGNOFF_LOGS)/tracker.rc: $(TRACKER_FINAL).gds $(TRACKER_VIEWS) FORCE
	$(call step,tracker,signoff run signoff/mset_tracker.toml -j $(SIGNOFF_CORES) $(SIGNOFF_MODE))

# The top's levels check reads the partition's report.
$(SIGNOFF_LOGS)/top.rc: $(TOP_FINAL).gds $(SIGNOFF_LOGS)/tracker.rc FORCE
	$(call step,top,signoff run signoff/mset_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_MODE))

$(SIGNOFF_LOGS)/tm2-top.rc: $(TOP_FINAL).gds FORCE
	$(call step,tm2-top,python3 flow/check/tm2_spacing.py $(TOP_FINAL).gds)

$(SIGNOFF_LOGS)/tm2-tracker.rc: $(TRACKER_FINAL).gds FORCE
	$(call step,tm2-tracker,python3 flow/check/tm2_spacing.py --allow-empty $(TRACKER_FINAL).gds)

# Antenna ratios on each level's GDS, partitions' and SRAMs' own metal and
# gates included, with a drain or diode counted only where it is joined
$(SIGNOFF_LOGS)/antenna-tracker.rc: $(TRACKER_FINAL).gds FORCE
	$(call step,antenna-tracker,flow/check/antenna_strict.sh $(TRACKER_FINAL).gds mset_tracker $(BUILD)/antenna/mset_tracker)

$(SIGNOFF_LOGS)/antenna-top.rc: $(TOP_FINAL).gds FORCE
	$(call step,antenna-top,flow/check/antenna_strict.sh $(TOP_FINAL).gds mset_top $(BUILD)/antenna/mset_top)

$(SIGNOFF_LOGS)/outline-top.rc: $(TOP_FINAL).odb FORCE
	$(call step,outline-top,flow/check/outline_check.sh $(TOP_FINAL).odb)

$(SIGNOFF_LOGS)/outline-tracker.rc: $(TRACKER_FINAL).odb FORCE
	$(call step,outline-tracker,flow/check/outline_check.sh $(TRACKER_FINAL).odb)

$(SIGNOFF_LOGS)/scan-tracker.rc: $(TRACKER_FINAL).odb FORCE
	$(call step,scan-tracker,tb/scan/flush.sh mset_tracker $(TRACKER_FINAL).v)

$(SIGNOFF_LOGS)/scan-top.rc: $(TOP_FINAL).odb $(TRACKER_FINAL).odb FORCE
	$(call step,scan-top,tb/scan/flush.sh mset_top $(TOP_FINAL).v $(TRACKER_FINAL).v)

$(SIGNOFF_LOGS)/xcheck-rtl.rc: FORCE
	$(call step,xcheck-rtl,tb/xcheck/run.sh)

$(SIGNOFF_LOGS)/xcheck-final.rc: $(TOP_FINAL).odb $(TRACKER_FINAL).odb FORCE
	$(call step,xcheck-final,tb/xcheck/run.sh $(TOP_FINAL).v $(TRACKER_FINAL).v)

$(SIGNOFF_LOGS)/rdc.rc: FORCE
	$(call step,rdc,tb/rdc/run.sh)

# Flat timing reads the netlists and parasitics that both sign-off runs wrote.
$(SIGNOFF_LOGS)/flat-timing.rc: $(SIGNOFF_LOGS)/tracker.rc $(SIGNOFF_LOGS)/top.rc FORCE
	$(call step,flat-timing,flow/check/flat_timing.sh)

# Hold on the partition's views against flat hold, at every top endpoint
# that a partition feeds
$(SIGNOFF_LOGS)/view-hold.rc: $(SIGNOFF_LOGS)/tracker.rc $(SIGNOFF_LOGS)/top.rc FORCE
	$(call step,view-hold,flow/check/view_hold.sh)

$(SIGNOFF_LOGS)/ir-instances.rc: $(TOP_FINAL).odb $(TRACKER_FINAL).odb FORCE
	$(call step,ir-instances,flow/check/ir_instances.sh --tracker-odb $(TRACKER_FINAL).odb \
	  --tracker-spef $(TRACKER_FINAL).spef --top-odb $(TOP_FINAL).odb --top-spef $(TOP_FINAL).spef)

.PHONY: signoff
signoff: $(patsubst %,$(SIGNOFF_LOGS)/%.rc,$(SIGNOFF_STEPS))
	@python3 flow/check/wall_times.py $(BUILD) $(SIGNOFF_LOGS) > $(SIGNOFF_LOGS)/wall_times.txt && cat $(SIGNOFF_LOGS)/wall_times.txt
	@failed=$$(awk '$$2 != 0 {printf " %s", $$1}' $^); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

-include flow/handoff.mk

# -----------------------------------------------------------------------------
# Reset-domain tests
# -----------------------------------------------------------------------------

# The tests on the RTL, and on the top RTL of release 1.0 (commit 47d18ce),
# whose pulse synchronizers, configuration start and status copy they must
# find at fault: the second target passes only when those eight tests fail
# there. The ninth, bist_in_reset, passes on release 1.0, whose status copy
# took a core reset at once. The third target takes the configuration
# handshake of commit e7760f4, which kept a request pending through a core
# reset: exactly cfg_enable_in_reset and cfg_fields_in_reset must fail.
RDC_RELEASE_1_0 = $(BUILD)/rdc_release_1_0
RDC_E7760F4     = $(BUILD)/rdc_e7760f4

.PHONY: rdc rdc-release-1.0 rdc-e7760f4
rdc:
	tb/rdc/run.sh

rdc-release-1.0:
	mkdir -p $(RDC_RELEASE_1_0)
	git show 47d18ce:rtl/top/pulse_sync.sv > $(RDC_RELEASE_1_0)/pulse_sync.sv
	git show 47d18ce:rtl/top/cfg_cdc.sv > $(RDC_RELEASE_1_0)/cfg_cdc.sv
	tb/rdc/run.sh $(RDC_RELEASE_1_0) > $(RDC_RELEASE_1_0).log 2>&1; tail -n 1 $(RDC_RELEASE_1_0).log
	@tail -n 1 $(RDC_RELEASE_1_0).log | grep -qx '1 passed, 8 failed'
	@grep -qx 'PASS  bist_in_reset' $(RDC_RELEASE_1_0).log

rdc-e7760f4:
	mkdir -p $(RDC_E7760F4)
	git show e7760f4:rtl/top/cfg_cdc.sv > $(RDC_E7760F4)/cfg_cdc.sv
	tb/rdc/run.sh $(RDC_E7760F4) > $(RDC_E7760F4).log 2>&1; tail -n 1 $(RDC_E7760F4).log
	@tail -n 1 $(RDC_E7760F4).log | grep -qx '7 passed, 2 failed'
	@grep -qx 'FAIL  cfg_enable_in_reset' $(RDC_E7760F4).log
	@grep -qx 'FAIL  cfg_fields_in_reset' $(RDC_E7760F4).log

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The partition through global placement. Sign-off's early run fails on an
# unconstrained endpoint or a constraint that matches nothing, the check
# script on an illegal macro or an unconnected supply.
ci-flow: gp-tracker
	signoff run signoff/mset_tracker.toml --early $(TRACKER_RUN)/3_3_place_gp.odb --out $(BUILD)/signoff/mset_tracker.ci_early
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(TRACKER_RUN)/3_3_place_gp.odb
