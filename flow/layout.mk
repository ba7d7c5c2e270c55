# Layout stages, each restartable from the database of the one before it

BUILD_ROOT ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad

layout_sdc = $(or $(LAYOUT_SDC_$(1)),constraints/$(1).sdc)

define layout_stage
	mkdir -p $(dir $@)
	cd $(CURDIR) && LEVEL=$(notdir $*) BUILD=$* LANE_BUILD=$(dir $*)marne_lane \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) SIGNOFF_MODE=func \
	    SDC="$(call layout_sdc,$(notdir $*))" \
	    $(PNR) flow/$(1).tcl > $*/$(1).log 2>&1 || { tail -40 $*/$(1).log; exit 1; }
endef

# A stage also depends on its level's settings, named after the folder.
.SECONDEXPANSION:
LAYOUT_COMMON = flow/setup.tcl flow/layout.mk flow/$$(notdir $$*).tcl

%/floorplan.odb: %/synth.v flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan)

%/grid.odb: %/floorplan.odb flow/grid.tcl $(LAYOUT_COMMON)
	$(call layout_stage,grid)

%/taps.odb: %/grid.odb flow/taps.tcl $(LAYOUT_COMMON)
	$(call layout_stage,taps)

%/scan.odb: %/taps.odb flow/scan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,scan)

%/global_place.odb: %/scan.odb flow/global_place.tcl $(LAYOUT_COMMON)
	$(call layout_stage,global_place)

%/stitch.odb: %/global_place.odb flow/stitch.tcl $(LAYOUT_COMMON)
	$(call layout_stage,stitch)

%/placed.odb %/placed.def: %/stitch.odb flow/detail_place.tcl $(LAYOUT_COMMON)
	$(call layout_stage,detail_place)

# Views of the hardened lane for the top floorplan
%/marne_lane.lef %/marne_lane.lib: %/placed.odb flow/abstract.tcl $(LAYOUT_COMMON)
	$(call layout_stage,abstract)

# The top needs the lane's views before its floorplan
LAYOUT_TOPS ?= $(BUILD_ROOT)/marne
$(foreach top,$(LAYOUT_TOPS),$(eval $(top)/floorplan.odb: $(dir $(top))marne_lane/marne_lane.lef $(dir $(top))marne_lane/marne_lane.lib))

%/layout.png: %/placed.def flow/picture.tcl
	cd $(CURDIR) && LEVEL=$(notdir $*) BUILD=$* LANE_BUILD=$(dir $*)marne_lane \
	    PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $*/picture.log 2>&1 || { tail -20 $*/picture.log; exit 1; }

.PHONY: layout layout-lane layout-top layout-pictures layout-check layout-check-top layout-check-bad
layout-lane: $(BUILD_ROOT)/marne_lane/placed.def $(BUILD_ROOT)/marne_lane/marne_lane.lef
layout-top: $(BUILD_ROOT)/marne/placed.def
layout: layout-lane layout-top
layout-pictures: $(BUILD_ROOT)/marne_lane/layout.png $(BUILD_ROOT)/marne/layout.png

.PRECIOUS: %/floorplan.odb %/grid.odb %/taps.odb %/scan.odb %/global_place.odb %/stitch.odb %/placed.odb %/placed.def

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
# chain, missing chains and settings that leave the plan.
LAYOUT_BAD_CASE := tests/cases/layout_bad
layout-check-bad:
	mkdir -p $(BUILD_ROOT)/layout_check_bad
	if $(call layout_check,marne_lane,$(LAYOUT_BAD_CASE)/marne_lane.def,$(LAYOUT_BAD_CASE)/settings.tcl,$(LAYOUT_BAD_CASE)/marne_lane.sdc,) \
	    > $(BUILD_ROOT)/layout_check_bad/check.log 2>&1; then \
	    echo "layout check passed a bad lane"; exit 1; fi
	grep -q "LAYOUT CHECK FAIL" $(BUILD_ROOT)/layout_check_bad/check.log
	grep -h "CHECK FAIL" $(BUILD_ROOT)/layout_check_bad/check.log
