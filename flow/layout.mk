# Layout stages, each restartable from the database of the one before it

BUILD_ROOT ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad

layout_sdc = $(or $(LAYOUT_SDC_$(1)),constraints/$(call design_of,$(1)).sdc)
# The lane folder of a build's grade
lane_build_of = $(dir $(1))marne_lane$(call grade_suffix,$(call grade_of,$(notdir $(1))))

# $(call layout_stage,SCRIPT[,ENVIRONMENT,LOG_SUFFIX])
define layout_stage
	mkdir -p $(dir $@)
	cd $(CURDIR) && LEVEL=$(call design_of,$(notdir $*)) MARNE_GRADE=$(call grade_of,$(notdir $*)) BUILD=$* \
	    LANE_BUILD=$(call lane_build_of,$*) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) SIGNOFF_MODE=func \
	    SDC="$(call layout_sdc,$(notdir $*))" REPAIR_SETTINGS=$(REPAIR_SETTINGS) $(2) \
	    $(PNR) flow/$(1).tcl > $*/$(1)$(3).log 2>&1 || { tail -40 $*/$(1)$(3).log; exit 1; }
endef

# Script stamps
# Stages depend on the content of their scripts, not on the dates of a checkout.
FLOW_SCRIPTS := $(wildcard flow/*.tcl flow/*.py) flow/layout.mk
$(foreach script,$(FLOW_SCRIPTS) $(REPAIR_SETTINGS),$(eval $(call content_stamp,flow-$(notdir $(script)),$(script),)))
flow_stamp = $(foreach script,$(1),$(STAMPS)/flow-$(notdir $(script)).sha256)

# Constraint stamps
# Every stage reads its level's constraints, so a change to any of them redoes the layouts.
CONSTRAINT_FILES := $(wildcard constraints/*)
$(foreach file,$(CONSTRAINT_FILES),$(eval $(call content_stamp,constraints-$(notdir $(file)),$(file),)))
constraint_stamps = $(foreach file,$(CONSTRAINT_FILES),$(STAMPS)/constraints-$(notdir $(file)).sha256)

# A stage also depends on its settings, named after the folder, and on its level's, which a
# grade's settings start from.
.SECONDEXPANSION:
LAYOUT_COMMON = $(call flow_stamp,flow/setup.tcl flow/layer_rc.tcl flow/layout.mk $(REPAIR_SETTINGS)) \
    $(constraint_stamps) $$(call flow_stamp,$$(sort flow/$$(notdir $$*).tcl flow/$$(call design_of,$$(notdir $$*)).tcl))

# The top places its pins by plan (flow/marne_pins.tcl), at both grades.
%/floorplan.odb: %/synth.v $(call flow_stamp,flow/floorplan.tcl) $(LAYOUT_COMMON) \
    $$(call flow_stamp,$$(wildcard flow/$$(call design_of,$$(notdir $$*))_pins.tcl))
	$(call layout_stage,floorplan)

# The plan holds release 1.1's pins, from its abstract as committed then.
RELEASE_ABSTRACT_COMMIT := 20459b7
.PHONY: pin-plan
pin-plan:
	mkdir -p $(BUILD_ROOT)
	git show $(RELEASE_ABSTRACT_COMMIT):handoff/marne.lef > $(BUILD_ROOT)/release_abstract.lef
	python3 flow/pin_plan.py $(BUILD_ROOT)/release_abstract.lef \
	    "the abstract of release 1.1 (commit $(RELEASE_ABSTRACT_COMMIT), handoff/marne.lef)" flow/marne_pins.tcl

%/grid.odb: %/floorplan.odb $(call flow_stamp,flow/grid.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,grid)

%/taps.odb: %/grid.odb $(call flow_stamp,flow/taps.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,taps)

%/scan.odb: %/taps.odb $(call flow_stamp,flow/scan.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,scan)

%/global_place.odb: %/scan.odb $(call flow_stamp,flow/global_place.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,global_place)

%/stitch.odb: %/global_place.odb $(call flow_stamp,flow/stitch.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,stitch)

%/placed.odb %/placed.def: %/stitch.odb $(call flow_stamp,flow/detail_place.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,detail_place)

%/cts.odb %/cts.def: %/placed.odb $(call flow_stamp,flow/cts.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,cts)

%/final.odb %/final.def %/final.v %/final.spef: %/cts.odb $(call flow_stamp,flow/route.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,route)

# GDS
# The routed DEF with the kit's cell layouts, and the lane's own at the top.
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_blocks = $(if $(filter marne,$(call design_of,$(notdir $(1)))),$(call lane_build_of,$(1))/final.gds $(call lane_build_of,$(1))/marne_lane.lef)

%/final.gds: %/final.def $(call flow_stamp,flow/gds.py) $$(call gds_blocks,$$*)
	cd $(CURDIR) && $(KLAYOUT) -zz -r flow/gds.py -rd design=$(call design_of,$(notdir $*)) -rd def=$*/final.def \
	    -rd platform=$(PLATFORM_DIR) -rd cells="$(CELL_GDS)" -rd blocks="$(call gds_blocks,$*)" \
	    -rd output=$@ > $*/gds.log 2>&1 || { tail -20 $*/gds.log; exit 1; }

# Views of the hardened lane for the top
# The abstract comes from the routed lane, and each corner's timing view from a
# session with that corner alone.
VIEW_CORNERS := SS TT FF

%/marne_lane.lef: %/final.odb $(call flow_stamp,flow/abstract.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,abstract)

define timing_view_rule
%/marne_lane_$(1).lib: %/final.odb %/final.spef $$(call flow_stamp,flow/timing_view.tcl) $$(LAYOUT_COMMON)
	$$(call layout_stage,timing_view,CORNER=$(1),_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view_rule,$(corner))))

LANE_VIEWS = $(1)marne_lane.lef $(foreach corner,$(VIEW_CORNERS),$(1)marne_lane_$(corner).lib)

# The top needs the lane's views before its floorplan, and is laid out again
# when their content changes, not their dates. It builds its clock trunk in the
# tree stage.
LAYOUT_TOPS ?= $(BUILD_ROOT)/marne $(BUILD_ROOT)/marne_g1400
$(STAMPS)/views-%.sha256: $$(call LANE_VIEWS,$(BUILD_ROOT)/%/)
	@mkdir -p $(@D)
	@cd $(dir $<) && sha256sum $(notdir $^) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(foreach top,$(LAYOUT_TOPS),$(eval $(top)/floorplan.odb: $(STAMPS)/views-$(notdir $(call lane_build_of,$(top))).sha256))
$(foreach top,$(LAYOUT_TOPS),$(eval $(top)/cts.odb: $(call flow_stamp,flow/clock_trunk.tcl flow/clock_lags.tcl)))
$(foreach top,$(LAYOUT_TOPS),$(eval $(top)/final.odb: $(call flow_stamp,flow/clock_lags.tcl)))
# The top's stitch stage places the spare clusters first.
$(foreach top,$(LAYOUT_TOPS),$(eval $(top)/stitch.odb: $(call flow_stamp,flow/spares.tcl)))

%/layout.png: %/placed.def $(call flow_stamp,flow/picture.tcl)
	cd $(CURDIR) && LEVEL=$(call design_of,$(notdir $*)) MARNE_GRADE=$(call grade_of,$(notdir $*)) BUILD=$* \
	    LANE_BUILD=$(call lane_build_of,$*) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $*/picture.log 2>&1 || { tail -20 $*/picture.log; exit 1; }

.PHONY: layout layout-lane layout-top layout-lane-g1400 layout-top-g1400 layout-pictures layout-check \
    layout-check-top layout-check-bad
layout-lane: $(BUILD_ROOT)/marne_lane/final.gds $(call LANE_VIEWS,$(BUILD_ROOT)/marne_lane/)
layout-top: $(BUILD_ROOT)/marne/final.gds
layout-lane-g1400: $(BUILD_ROOT)/marne_lane_g1400/final.gds $(call LANE_VIEWS,$(BUILD_ROOT)/marne_lane_g1400/)
layout-top-g1400: $(BUILD_ROOT)/marne_g1400/final.gds
layout: layout-lane layout-top layout-lane-g1400 layout-top-g1400
layout-pictures: $(BUILD_ROOT)/marne_lane/layout.png $(BUILD_ROOT)/marne/layout.png

.PRECIOUS: %/floorplan.odb %/grid.odb %/taps.odb %/scan.odb %/global_place.odb %/stitch.odb %/placed.odb %/placed.def \
    %/cts.odb %/cts.def %/final.odb %/final.def %/final.v %/final.spef

# Floorplan and scan check
# $(call layout_check,LEVEL,DESIGN,SETTINGS,SDC,LANE_BUILD)
layout_check = LEVEL=$(1) DESIGN=$(2) SETTINGS=$(3) SDC="$(4)" LANE_BUILD=$(5) \
    PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func $(PNR) checks/layout_check.tcl

layout-check: $(BUILD_ROOT)/marne_lane/placed.odb
	$(call layout_check,marne_lane,$<,flow/marne_lane.tcl,$(call layout_sdc,marne_lane),) \
	    > $(BUILD_ROOT)/marne_lane/layout_check.log 2>&1 || { grep CHECK $(BUILD_ROOT)/marne_lane/layout_check.log; exit 1; }
	$(call layout_check,marne,settings,flow/marne.tcl,,) > $(BUILD_ROOT)/marne_lane/layout_check_top.log 2>&1 \
	    || { grep CHECK $(BUILD_ROOT)/marne_lane/layout_check_top.log; exit 1; }
	grep -h "LAYOUT CHECK" $(BUILD_ROOT)/marne_lane/layout_check.log $(BUILD_ROOT)/marne_lane/layout_check_top.log

layout-check-top: $(BUILD_ROOT)/marne/placed.odb
	$(call layout_check,marne,$<,flow/marne.tcl,$(call layout_sdc,marne),$(BUILD_ROOT)/marne_lane) \
	    > $(BUILD_ROOT)/marne/layout_check.log 2>&1 || { grep CHECK $(BUILD_ROOT)/marne/layout_check.log; exit 1; }
	grep -h "LAYOUT CHECK" $(BUILD_ROOT)/marne/layout_check.log

# The check must fail on a lane with pins on the wrong edge, mixed clocks in a
# chain, missing chains and settings that leave the plan, and on top settings whose
# spare grid leaves the reach and a unit without a cluster.
LAYOUT_BAD_CASE := tests/cases/layout_bad
layout-check-bad:
	mkdir -p $(BUILD_ROOT)/layout_check_bad
	if $(call layout_check,marne_lane,$(LAYOUT_BAD_CASE)/marne_lane.def,$(LAYOUT_BAD_CASE)/settings.tcl,$(LAYOUT_BAD_CASE)/marne_lane.sdc,) \
	    > $(BUILD_ROOT)/layout_check_bad/check.log 2>&1; then \
	    echo "layout check passed a bad lane"; exit 1; fi
	grep -q "LAYOUT CHECK FAIL" $(BUILD_ROOT)/layout_check_bad/check.log
	grep -h "CHECK FAIL" $(BUILD_ROOT)/layout_check_bad/check.log
	if $(call layout_check,marne,settings,$(SPARES_BAD_CASE)/settings.tcl,,) > $(BUILD_ROOT)/layout_check_bad/spares.log 2>&1; then \
	    echo "layout check passed a spare grid that leaves the reach"; exit 1; fi
	grep -q "spare grid reaches" $(BUILD_ROOT)/layout_check_bad/spares.log
	grep -q "no spare cluster beside u_readout" $(BUILD_ROOT)/layout_check_bad/spares.log
	grep -h "CHECK FAIL" $(BUILD_ROOT)/layout_check_bad/spares.log

# Spare clusters
# The spare script measures a stitched top that already holds clusters, and must fail on one
# with a cluster taken out.
SPARES_BAD_CASE := tests/cases/spares_bad
SPARES_REMOVED := spare_32
SPARES_BAD_TOP := marne$(GRADE_SUFFIX)
SPARES_BAD_BUILD := $(BUILD_ROOT)/spares_bad/$(SPARES_BAD_TOP)
.PHONY: spares-check-bad
checks-bad: spares-check-bad
spares-check-bad: $(BUILD_ROOT)/$(SPARES_BAD_TOP)/stitch.odb
	mkdir -p $(SPARES_BAD_BUILD)
	if LEVEL=marne MARNE_GRADE=$(GRADE) BUILD=$(SPARES_BAD_BUILD) LANE_BUILD=$(call lane_build_of,$(BUILD_ROOT)/$(SPARES_BAD_TOP)) \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) DESIGN=$< REMOVED=$(SPARES_REMOVED) \
	    $(PNR) $(SPARES_BAD_CASE)/remove_cluster.tcl > $(SPARES_BAD_BUILD)/check.log 2>&1; then \
	    echo "the spare check passed a top without $(SPARES_REMOVED)"; exit 1; fi
	grep -q "FLOW FAIL: spare clusters" $(SPARES_BAD_BUILD)/check.log
	grep -h -A3 "FLOW FAIL" $(SPARES_BAD_BUILD)/check.log
