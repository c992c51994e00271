# =============================================================================
# mset_top.mk : top level build targets, included by the Makefile
# =============================================================================

TOP           = $(BUILD)/mset_top
TOP_RUN       = $(TOP)/results/ihp-sg13g2/mset_top/base
TOP_TRACKER   = $(BUILD)/mset_tracker/results/ihp-sg13g2/mset_tracker/base
TOP_ORFS      = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/mset_top/config.mk \
                WORK_HOME=$(abspath $(TOP)) \
                TRACKER_VIEWS=$(abspath $(TOP_TRACKER))

TOP_RTL       = $(wildcard rtl/common/*.sv rtl/top/*.sv)
TOP_SDC       = $(wildcard constraints/mset_top.*.sdc)
TOP_CONF      = flow/mset_top/config.mk flow/common/settings.mk flow/common/tracks.tcl
TOP_FLOORPLAN = flow/mset_top/floorplan.tcl flow/mset_top/pdn.tcl flow/mset_top/supplies.tcl \
                flow/common/floorplan_util.tcl

# The partition's abstract and its timing view at each corner, each written
# in a session of its own by the partition flow
TOP_VIEWS     = $(TOP_TRACKER)/mset_tracker.lef \
                $(TOP_TRACKER)/mset_tracker_slow.lib \
                $(TOP_TRACKER)/mset_tracker_fast.lib

# The typical view is read only by the routed repair, which loads the typical
# corner as well (eco_post.tcl, eco.tcl), so it is a prerequisite of that
# stage. flow/check/top_view_deps.sh checks that gds-top builds every view
# that the top's flow reads.
TOP_ROUTE_VIEWS = $(TOP_TRACKER)/mset_tracker_typ.lib

.PHONY: synth-top floorplan-top gp-top place-top early-top

synth-top:     $(TOP_RUN)/1_synth.odb
floorplan-top: $(TOP_RUN)/2_floorplan.odb
gp-top:        $(TOP_RUN)/3_3_place_gp.odb
place-top:     $(TOP_RUN)/3_place.odb

$(TOP_RUN)/1_synth.odb: $(call sums,$(TOP_RTL) $(TOP_SDC) $(TOP_CONF) $(TOP_VIEWS))
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RUN)/2_floorplan.odb: $(TOP_RUN)/1_synth.odb $(call sums,$(TOP_FLOORPLAN))
	$(TOP_ORFS) do-floorplan

$(TOP_RUN)/3_3_place_gp.odb: $(TOP_RUN)/2_floorplan.odb $(call sums,flow/mset_top/place.tcl flow/common/scan_stitch.tcl flow/common/scan_order.py)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RUN)/3_place.odb: $(TOP_RUN)/3_3_place_gp.odb $(call sums,flow/common/connect_supplies.tcl)
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Constraints of the top on its placed database
early-top: $(TOP_RUN)/3_place.odb
	signoff run signoff/mset_top.toml --early $< --out $(BUILD)/signoff/mset_top.early

# Setup repair on the placed top in functional mode
.PHONY: repair-top
repair-top: $(TOP_RUN)/3_6_place_repair_timing.odb

$(TOP_RUN)/3_6_place_repair_timing.odb: $(TOP_RUN)/3_place.odb $(call sums,flow/mset_top/place_repair.tcl flow/common/repair_modes.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_top/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair

# Picture of the placed top
.PHONY: image-top
image-top: $(TOP)/mset_top_placed.png

$(TOP)/mset_top_placed.png: $(TOP_RUN)/3_place.odb $(call sums,flow/common/layout_image.py)
	$(TOP_ORFS) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/common/layout_image.py \
	  -rd defin=$(TOP_RUN)/3_place.odb.def -rd png=$@ -rd width=1400 -rd height=1000 \
	  -rd lefs="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(abspath $(TOP_TRACKER))/mset_tracker.lef"

# -----------------------------------------------------------------------------
# Top level, clock tree to GDS
# -----------------------------------------------------------------------------

.PHONY: cts-top grt-top route-top final-top gds-top

cts-top:   $(TOP_RUN)/4_cts.odb
grt-top:   $(TOP_RUN)/5_1_grt.odb
route-top: $(TOP_RUN)/5_route.odb
final-top: $(TOP_RUN)/6_final.odb
gds-top:   $(TOP_RUN)/6_final.gds

$(TOP_RUN)/4_cts.odb: $(TOP_RUN)/3_place.odb \
    $(call sums,flow/mset_top/clock.tcl flow/common/early_clock.tcl flow/common/repair_modes.tcl)
	$(TOP_ORFS) do-4_1_cts do-4_cts

$(TOP_RUN)/5_1_grt.odb: $(TOP_RUN)/4_cts.odb \
    $(call sums,flow/mset_top/route.tcl flow/mset_top/global_route.tcl flow/common/repair_modes.tcl \
      flow/common/release_clock_branch.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# Detailed routing stops after DETAILED_ROUTE_END_ITERATION. With
# TOP_ROUTE_FIX=1 the nets of any violation left are routed again alone
# (route_fix.tcl); on top-r6 that took 65 violations to 89 after 8 of its
# iterations, so it is off. Grid vias that
# miss the partition abstract's supply pins are then taken out
# (partition_vias.tcl).
TOP_ROUTE_FIX ?= 0

# Repair with extracted parasitics on the routed top, before the partition
# abstract is read back. The default (eco_post.tcl) routes the loaded
# database again from its guides and repairs in rounds in the router's own
# session, antenna diodes legalised within each round (run record "Top
# closure runs"). TOP_ECO=1 takes the older stage (eco.tcl), which routes
# every net again once; TOP_ECO=0 leaves repair out.
TOP_ECO ?= post
TOP_DRC_REPORT = $(TOP)/reports/ihp-sg13g2/mset_top/base/5_route_drc.rpt

$(TOP_RUN)/5_route.odb: $(TOP_RUN)/5_1_grt.odb \
    $(call sums,$(TOP_ROUTE_VIEWS) flow/mset_top/route_fix.tcl flow/mset_top/partition_abstract.tcl flow/mset_top/supplies.tcl \
      flow/mset_top/partition_vias.tcl flow/mset_top/eco.tcl flow/mset_top/eco_post.tcl \
      flow/common/eco_procs.tcl flow/common/extract_copy.tcl)
	$(TOP_ORFS) do-5_2_route
	cp $(TOP_RUN)/5_2_route.odb $(TOP_RUN)/5_2_route_stopped.odb
	if [ "$(TOP_ROUTE_FIX)" = 1 ] && grep -q "violation type" $(TOP_DRC_REPORT); then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_top/route_fix.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_fix ROUTE_FIX_ITERATIONS=20; \
	fi
	$(TOP_ORFS) do-5_3_fillcell
	if [ "$(TOP_ECO)" = post ]; then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_top/eco_post.tcl RUN_LOG_NAME_STEM=5_5_eco_post \
	    CORNERS="slow fast typ" ECO_ROUNDS=3 && \
	  cp $(TOP_RUN)/5_5_eco_post.odb $(TOP_RUN)/5_route.odb && \
	  cp $(TOP_RUN)/5_5_eco_post.sdc $(TOP_RUN)/5_route.sdc; \
	elif [ "$(TOP_ECO)" = 1 ]; then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    CORNERS="slow fast typ" && \
	  cp $(TOP_RUN)/5_4_eco.odb $(TOP_RUN)/5_route.odb && \
	  cp $(TOP_RUN)/5_4_eco.sdc $(TOP_RUN)/5_route.sdc; \
	else \
	  $(TOP_ORFS) do-5_route do-5_route.sdc; \
	fi
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_top/partition_abstract.tcl RUN_LOG_NAME_STEM=5_4_abstract_write ABSTRACT_STEP=write
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_top/partition_abstract.tcl RUN_LOG_NAME_STEM=5_4_abstract_read ABSTRACT_STEP=read
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mset_top/partition_vias.tcl RUN_LOG_NAME_STEM=5_4_partition_vias

$(TOP_RUN)/6_final.odb: $(TOP_RUN)/5_route.odb
	$(TOP_ORFS) do-finish

$(TOP_RUN)/6_final.gds: $(TOP_RUN)/6_final.odb $(TOP_TRACKER)/6_final.gds
	$(TOP_ORFS) do-gds

# Picture of the routed top from its merged GDS, the partitions' routing
# included (doc/images/mset_top_routed.png)
.PHONY: image-top-routed
image-top-routed: $(TOP)/mset_top_routed.png

$(TOP)/mset_top_routed.png: $(TOP_RUN)/6_final.gds $(call sums,flow/common/gds_image.py)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/common/gds_image.py \
	  -rd gds=$(TOP_RUN)/6_final.gds -rd png=$@ -rd width=1400 -rd height=1000
