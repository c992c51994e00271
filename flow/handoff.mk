# =============================================================================
# handoff.mk : hand-off package of both levels, included by the Makefile
# =============================================================================

HANDOFF       ?= $(BUILD)/handoff
HANDOFF_RUN   ?= handoff-$(shell date -u -r $(TOP_FINAL).odb +%Y%m%d-%H%M 2>/dev/null || echo unbuilt)
SIGNOFF_DIR   ?= build/signoff
IR_DATA       ?= $(BUILD)/check/ir_instances
PYTHON_EXE    ?= /opt/eda/bin/python3

H_TRACKER     = $(HANDOFF)/mset_tracker
H_TOP         = $(HANDOFF)/mset_top
H_CORNERS     = slow typ fast
H_MODES       = func mbist shift capture
H_IR_MAPS     = $(foreach map,top u_tracker0 u_tracker1 u_tracker2 u_tracker3, \
                  $(foreach rail,VDD VSS,ir/ir_$(map)_$(rail).png ir/ir_$(map)_$(rail).md))

H_LOG         = $(HANDOFF)/log
H_LOGGED      = > $(H_LOG)/$(@F).log 2>&1 || { tail -n 5 $(H_LOG)/$(@F).log; exit 1; }
H_OPENROAD    = openroad -no_init -no_splash -threads 1 -exit
H_STA         = sta -no_init -no_splash -exit

# -----------------------------------------------------------------------------
# Kit views by corner
# -----------------------------------------------------------------------------

H_PLATFORM    = $(FLOW_HOME)/platforms/ihp-sg13g2
H_SRAM        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

H_CELLS_slow  = slow_1p08V_125C
H_CELLS_typ   = typ_1p20V_25C
H_CELLS_fast  = fast_1p32V_m40C
H_SRAMS_slow  = slow_1p08V_125C
H_SRAMS_typ   = typ_1p20V_25C
H_SRAMS_fast  = fast_1p32V_m55C

kit_libs      = $(H_PLATFORM)/lib/sg13g2_stdcell_$(H_CELLS_$(1)).lib \
                $(H_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist_$(H_SRAMS_$(1)).lib \
                $(H_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist_$(H_SRAMS_$(1)).lib

# -----------------------------------------------------------------------------
# Files of each level
# -----------------------------------------------------------------------------

H_LEVEL_FILES = $(1)/$(2).odb $(1)/$(2).def $(1)/$(2).gds $(1)/$(2).v $(1)/$(2).lef \
                $(foreach corner,$(H_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
                $(foreach mode,$(H_MODES),$(1)/$(2).$(mode).sdc)
H_FILES       = $(call H_LEVEL_FILES,$(H_TRACKER),mset_tracker) $(call H_LEVEL_FILES,$(H_TOP),mset_top) \
                $(addprefix $(HANDOFF)/,$(H_IR_MAPS))

.PHONY: handoff handoff-check ir-maps ir-maps-doc

# The package, its manifest and the read-back of every file
handoff: $(HANDOFF)/MANIFEST
	HANDOFF_MODES="$(H_MODES)" flow/handoff/readback.sh $(HANDOFF)

handoff-check:
	HANDOFF_MODES="$(H_MODES)" flow/handoff/readback.sh $(HANDOFF)

$(HANDOFF)/MANIFEST: $(H_FILES) flow/handoff/manifest.py
	$(PYTHON_EXE) flow/handoff/manifest.py --root $(HANDOFF) --run $(HANDOFF_RUN) \
	  $(patsubst $(HANDOFF)/%,%,$(H_FILES))

# -----------------------------------------------------------------------------
# Databases, layouts and views as the flows wrote them
# -----------------------------------------------------------------------------

$(H_TRACKER)/mset_tracker.odb: $(TRACKER_FINAL).odb
	@mkdir -p $(@D)
	cp $< $@

$(H_TOP)/mset_top.odb: $(TOP_FINAL).odb
	@mkdir -p $(@D)
	cp $< $@

# The flows write DEF beside the final database.
$(H_TRACKER)/mset_tracker.def: $(TRACKER_FINAL).odb
	@mkdir -p $(@D)
	cp $(TRACKER_FINAL).def $@

$(H_TOP)/mset_top.def: $(TOP_FINAL).odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL).def $@

# The top's GDS already holds the partition's layout, which its flow merges
# in from ADDITIONAL_GDS, so it is taken as it is.
$(H_TRACKER)/mset_tracker.gds: $(TRACKER_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(H_TOP)/mset_top.gds: $(TOP_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(H_TRACKER)/mset_tracker.lef: $(TRACKER_RUN)/mset_tracker.lef
	@mkdir -p $(@D)
	cp $< $@

$(H_TRACKER)/mset_tracker_%.lib: $(TRACKER_RUN)/mset_tracker_%.lib
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Netlists, parasitics and the top's abstract
# -----------------------------------------------------------------------------

$(H_TRACKER)/mset_tracker.v: $(TRACKER_FINAL).odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(H_LOG)
	HANDOFF_ODB=$< HANDOFF_OUT=$@ $(H_OPENROAD) flow/handoff/netlist.tcl $(H_LOGGED)

$(H_TOP)/mset_top.v: $(TOP_FINAL).odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(H_LOG)
	HANDOFF_ODB=$< HANDOFF_OUT=$@ $(H_OPENROAD) flow/handoff/netlist.tcl $(H_LOGGED)

# Sign-off's extraction of each corner, taken only while its report lists
# the final database as it is now
$(H_TRACKER)/mset_tracker_%.spef: $(TRACKER_FINAL).odb flow/handoff/spef.py
	$(PYTHON_EXE) flow/handoff/spef.py $(SIGNOFF_DIR)/mset_tracker $< $(H_CELLS_$*) $@

$(H_TOP)/mset_top_%.spef: $(TOP_FINAL).odb flow/handoff/spef.py
	$(PYTHON_EXE) flow/handoff/spef.py $(SIGNOFF_DIR)/mset_top $< $(H_CELLS_$*) $@

$(H_TOP)/mset_top.lef: $(TOP_FINAL).odb flow/handoff/abstract.tcl flow/common/abstract_antenna.py
	@mkdir -p $(@D) $(H_LOG)
	HANDOFF_ODB=$< HANDOFF_OUT=$@ $(H_OPENROAD) flow/handoff/abstract.tcl $(H_LOGGED)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ openroad -python -exit flow/common/abstract_antenna.py \
	  > $(H_LOG)/$(@F).antenna.log 2>&1 || { tail -n 5 $(H_LOG)/$(@F).antenna.log; exit 1; }

# -----------------------------------------------------------------------------
# Timing views of the top and constraints of every mode
# -----------------------------------------------------------------------------

# One corner a session, on the corner's own parasitics
$(H_TOP)/mset_top_%.lib: $(H_TOP)/mset_top.v $(H_TOP)/mset_top_%.spef $(H_TRACKER)/mset_tracker_%.lib \
    flow/handoff/views.tcl $(TOP_SDC)
	@mkdir -p $(H_LOG)
	HANDOFF_CORNER=$* HANDOFF_DESIGN=mset_top HANDOFF_NETLIST=$< HANDOFF_SPEF=$(H_TOP)/mset_top_$*.spef \
	HANDOFF_LIBS="$(call kit_libs,$*) $(H_TRACKER)/mset_tracker_$*.lib" \
	HANDOFF_SDC=constraints/mset_top.func.sdc HANDOFF_OUT=$@ \
	  $(H_STA) flow/handoff/views.tcl $(H_LOGGED)

# Each mode is timed at the slow corner, on which the port budgets are set.
$(H_TRACKER)/mset_tracker.%.sdc: $(H_TRACKER)/mset_tracker.v $(H_TRACKER)/mset_tracker_slow.spef \
    flow/handoff/sdc.tcl $(wildcard constraints/mset_tracker.*.sdc)
	@mkdir -p $(H_LOG)
	HANDOFF_DESIGN=mset_tracker HANDOFF_NETLIST=$< HANDOFF_SPEF=$(H_TRACKER)/mset_tracker_slow.spef \
	HANDOFF_LIBS="$(call kit_libs,slow)" HANDOFF_SDC=constraints/mset_tracker.$*.sdc HANDOFF_OUT=$@ \
	  $(H_STA) flow/handoff/sdc.tcl $(H_LOGGED)

$(H_TOP)/mset_top.%.sdc: $(H_TOP)/mset_top.v $(H_TOP)/mset_top_slow.spef $(H_TRACKER)/mset_tracker_slow.lib \
    flow/handoff/sdc.tcl $(TOP_SDC)
	@mkdir -p $(H_LOG)
	HANDOFF_DESIGN=mset_top HANDOFF_NETLIST=$< HANDOFF_SPEF=$(H_TOP)/mset_top_slow.spef \
	HANDOFF_LIBS="$(call kit_libs,slow) $(H_TRACKER)/mset_tracker_slow.lib" \
	HANDOFF_SDC=constraints/mset_top.$*.sdc HANDOFF_OUT=$@ \
	  $(H_STA) flow/handoff/sdc.tcl $(H_LOGGED)

# -----------------------------------------------------------------------------
# IR maps
# -----------------------------------------------------------------------------

ir-maps: $(addprefix $(HANDOFF)/,$(H_IR_MAPS))

# The instance check at 1.25 times the virus power, on the final databases
# and the parasitics that the flows write beside them
$(IR_DATA)/summary.txt: $(TRACKER_FINAL).odb $(TOP_FINAL).odb \
    $(call sums,flow/check/ir_instances.sh flow/check/ir_instances.tcl)
	flow/check/ir_instances.sh --tracker-odb $(TRACKER_FINAL).odb --tracker-spef $(TRACKER_FINAL).spef \
	  --top-odb $(TOP_FINAL).odb --top-spef $(TOP_FINAL).spef --out $(IR_DATA)

$(addprefix $(HANDOFF)/,$(H_IR_MAPS)) &: $(IR_DATA)/summary.txt $(TOP_FINAL).odb $(TRACKER_RUN)/mset_tracker.lef \
    flow/handoff/ir_map.py
	$(PYTHON_EXE) flow/handoff/ir_map.py --data $(IR_DATA) --top-def $(TOP_FINAL).def \
	  --tracker-lef $(TRACKER_RUN)/mset_tracker.lef --out $(HANDOFF)/ir

# Maps for the datasheet, once they are made from the databases handed off
ir-maps-doc: ir-maps
	mkdir -p doc/images/ir
	cp $(addprefix $(HANDOFF)/,$(H_IR_MAPS)) doc/images/ir/
