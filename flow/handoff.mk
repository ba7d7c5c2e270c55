# Hand-off views for chip integration, from the routed and signed-off levels
# make signoff, then make handoff; make handoff-commit copies the abstract, the
# timing views and the constraints into handoff/, and the pin tables into doc/.

# Each grade has its own views (make handoff GRADE=1400), with the same abstract.
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff$(GRADE_SUFFIX)
HANDOFF_TOP ?= $(BUILD_ROOT)/$(TOP_FOLDER)
HANDOFF_LANE ?= $(BUILD_ROOT)/marne_lane$(GRADE_SUFFIX)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
# The constraints are written with the slow corner loaded, the sign-off's main corner
HANDOFF_SDC_CORNER := SS
HANDOFF_COMMITTED := handoff$(if $(GRADE_SUFFIX),/g$(GRADE))

HANDOFF_SPEF = $(foreach level,marne marne_lane,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/marne_$(mode)_$(corner).lib))
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/marne_$(mode).sdc)
HANDOFF_VIEWS = $(HANDOFF_DIR)/marne.lef $(HANDOFF_LIBERTY) $(HANDOFF_SDC)
HANDOFF_ALL = $(HANDOFF_DIR)/marne.gds $(HANDOFF_DIR)/marne.v $(HANDOFF_DIR)/marne_lane.v $(HANDOFF_SPEF) $(HANDOFF_VIEWS)

# The build's files are read as they are, through content stamps, so that a
# stale layout is never laid out again here: make handoff follows make signoff.
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/,final.odb final.def final.v final.gds)
HANDOFF_LANE_FILES = $(addprefix $(HANDOFF_LANE)/,final.odb final.def final.v final.spef marne_lane.lef) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/marne_lane_$(corner).lib)
$(eval $(call content_stamp,handoff-top-$(notdir $(HANDOFF_DIR)),$(HANDOFF_TOP_FILES),))
$(eval $(call content_stamp,handoff-lane-$(notdir $(HANDOFF_DIR)),$(HANDOFF_LANE_FILES),))
$(eval $(call content_stamp,handoff-constraints,constraints/marne.sdc /opt/signoff/sdc.tcl,))
$(eval $(call content_stamp,handoff-lane-constraints,constraints/marne_lane.sdc /opt/signoff/sdc.tcl,))
HANDOFF_LAYOUT = $(STAMPS)/handoff-top-$(notdir $(HANDOFF_DIR)).sha256 $(STAMPS)/handoff-lane-$(notdir $(HANDOFF_DIR)).sha256
HANDOFF_SETTINGS = $(call flow_stamp,$(sort flow/setup.tcl flow/marne.tcl flow/$(notdir $(HANDOFF_TOP)).tcl flow/handoff_header.tcl))

# $(call handoff_run,COMMAND,LOG)
handoff_run = mkdir -p $(HANDOFF_LOGS) && cd $(CURDIR) && $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# $(call handoff_level,MODE): the top's settings, with the lane's hand-off views of that mode
handoff_level = LEVEL=marne BUILD=$(HANDOFF_TOP) LANE_BUILD=$(call handoff_lane_views,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
    THREADS=$(THREADS)
handoff_lane_views = $(HANDOFF_DIR)/lane_$(1)

.PHONY: handoff handoff-commit check-handoff-models check-handoff-models-bad
handoff: $(HANDOFF_ALL)
	@ls -l $(HANDOFF_ALL)

# Layout and netlists, as built
$(HANDOFF_DIR)/marne.gds: $(STAMPS)/handoff-top-$(notdir $(HANDOFF_DIR)).sha256
	mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final.gds $@

$(HANDOFF_DIR)/marne.v: $(STAMPS)/handoff-top-$(notdir $(HANDOFF_DIR)).sha256
	mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final.v $@

$(HANDOFF_DIR)/marne_lane.v: $(STAMPS)/handoff-lane-$(notdir $(HANDOFF_DIR)).sha256
	mkdir -p $(@D)
	cp $(HANDOFF_LANE)/final.v $@

# Parasitics
# Extracted from the routed DEF by OpenROAD, as the sign-off extracts them, so
# that they are the parasitics the levels were signed off with.
define handoff_spef_rule
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(1)_$(corner).spef) &: $(HANDOFF_LAYOUT) \
        $(call flow_stamp,flow/handoff_spef.tcl)
	mkdir -p $(HANDOFF_DIR)/spef
	$$(call handoff_run,LEVEL=$(1) DEF=$(2)/final.def BLOCK_LEF="$(3)" CORNERS="$(HANDOFF_CORNERS)" \
	    OUTPUT_DIR=$(HANDOFF_DIR)/spef PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/handoff_spef.tcl,$(HANDOFF_LOGS)/spef_$(1).log)
endef
$(eval $(call handoff_spef_rule,marne_lane,$(HANDOFF_LANE),))
$(eval $(call handoff_spef_rule,marne,$(HANDOFF_TOP),$(HANDOFF_LANE)/marne_lane.lef))

# Abstract
# It takes the flow's lane views, with which the top was laid out.
HANDOFF_ABSTRACT_TOP := $(HANDOFF_TOP)
$(eval $(call content_stamp,handoff-abstract-$(notdir $(HANDOFF_DIR)),$(HANDOFF_ABSTRACT_TOP)/final.odb,))
$(HANDOFF_DIR)/marne.lef: $(HANDOFF_LAYOUT) $(STAMPS)/handoff-abstract-$(notdir $(HANDOFF_DIR)).sha256 \
        $(call flow_stamp,flow/handoff_abstract.tcl) $(HANDOFF_SETTINGS)
	$(call handoff_run,LEVEL=marne BUILD=$(HANDOFF_ABSTRACT_TOP) LANE_BUILD=$(HANDOFF_LANE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    OUTPUT=$@ $(PNR) flow/handoff_abstract.tcl,$(HANDOFF_LOGS)/abstract.log)

# Lane views for the top's hand-off views, one session for each mode and corner
# The flow's lane views are functional, which cuts the lanes' scan paths, and
# they read the flow's own extraction, whose capacitance differs from the
# sign-off's: on the long scan_en paths into every lane register that made the
# top's shift views 17 ps worse than flat timing at SS. The hand-off writes the
# lane's views again in each mode, from the hand-off parasitics of each corner.
define handoff_lane_view_rule
$(HANDOFF_DIR)/lane_$(1)/marne_lane_$(2).lib: $(STAMPS)/handoff-lane-$(notdir $(HANDOFF_DIR)).sha256 $(STAMPS)/handoff-lane-constraints.sha256 \
        $(HANDOFF_DIR)/spef/marne_lane_$(2).spef $(call flow_stamp,$(sort flow/handoff_lane_view.tcl flow/setup.tcl flow/marne_lane.tcl flow/$(notdir $(HANDOFF_LANE)).tcl))
	mkdir -p $(HANDOFF_DIR)/lane_$(1)
	$$(call handoff_run,LEVEL=marne_lane BUILD=$(HANDOFF_LANE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNER=$(2) \
	    SIGNOFF_MODE=$(1) SDC=constraints/marne_lane.sdc SPEF=$(HANDOFF_DIR)/spef/marne_lane_$(2).spef \
	    OUTPUT_DIR=$(HANDOFF_DIR)/lane_$(1) $(PNR) flow/handoff_lane_view.tcl,$(HANDOFF_LOGS)/lane_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lane_view_rule,$(mode),$(corner)))))
handoff_lane_view = $(HANDOFF_DIR)/lane_$(1)/marne_lane_$(2).lib

# Timing views, two sessions for each mode and corner
# The first writes the view from the routed top and times the inputs' drivers on the
# routed port nets, the second times the same drivers on the view's pins and takes the
# difference out of the arcs.
define handoff_liberty_rule
$(HANDOFF_DIR)/marne_$(1)_$(2).lib: $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/spef/marne_$(2).spef $(call handoff_lane_view,$(1),$(2)) \
        $(STAMPS)/handoff-constraints.sha256 $(call flow_stamp,flow/handoff_view.tcl flow/handoff_boundary.tcl flow/handoff_tables.tcl) \
        $(HANDOFF_SETTINGS)
	mkdir -p $(HANDOFF_DIR)/work
	$$(call handoff_run,$$(call handoff_level,$(1)) VIEW=liberty CORNER=$(2) SIGNOFF_MODE=$(1) SDC=constraints/marne.sdc \
	    SPEF=$(HANDOFF_DIR)/spef/marne_$(2).spef WORK=$(HANDOFF_DIR)/work OUTPUT=$$@ \
	    $(PNR) flow/handoff_view.tcl,$(HANDOFF_LOGS)/view_$(1)_$(2).log)
	$$(call handoff_run,$$(call handoff_level,$(1)) CORNER=$(2) SIGNOFF_MODE=$(1) TOP_NETLIST=$(HANDOFF_TOP)/final.v \
	    WORK=$(HANDOFF_DIR)/work OUTPUT=$$@ $(PNR) flow/handoff_boundary.tcl,$(HANDOFF_LOGS)/boundary_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(mode),$(corner)))))

# Constraints, one for each mode, with the clock tree built
define handoff_sdc_rule
$(HANDOFF_DIR)/marne_$(1).sdc: $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/spef/marne_$(HANDOFF_SDC_CORNER).spef \
        $(call handoff_lane_view,$(1),$(HANDOFF_SDC_CORNER)) $(STAMPS)/handoff-constraints.sha256 \
        $(call flow_stamp,flow/handoff_view.tcl flow/handoff_tables.tcl) $(HANDOFF_SETTINGS)
	mkdir -p $(HANDOFF_DIR)/work
	$$(call handoff_run,$$(call handoff_level,$(1)) VIEW=sdc CORNER=$(HANDOFF_SDC_CORNER) SIGNOFF_MODE=$(1) SDC=constraints/marne.sdc \
	    SPEF=$(HANDOFF_DIR)/spef/marne_$(HANDOFF_SDC_CORNER).spef WORK=$(HANDOFF_DIR)/work OUTPUT=$$@ \
	    $(PNR) flow/handoff_view.tcl,$(HANDOFF_LOGS)/sdc_$(1).log)
	! grep -n -e '^source ' -e 'at_mean_arrival' -e 'mean_clock_arrival' $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# Committed copies and the pin tables of the integration notes
HANDOFF_PIN_TABLES := doc/integration_pins.rst

handoff-commit: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_VIEWS) $(HANDOFF_COMMITTED)/
	$(PYTHON) flow/handoff_pin_tables.py --lef $(HANDOFF_DIR)/marne.lef --settings flow/marne.tcl \
	    --output $(HANDOFF_PIN_TABLES)

# Timing views against flat timing
# Each view is timed at its ports in a session of its own and compared with
# flat timing of both routed levels, with the hand-off constraints and
# parasitics, at the same corner and mode. The view's session takes the flat
# run's driving cells, derates and port boundary, so the comparison measures
# the view alone.
HANDOFF_CHECK = $(HANDOFF_DIR)/check
# A view may read a port at most 2 ps better than flat timing, which would mislead
# the chip, and at most 8 ps worse, which costs it margin. On release 1.1's layout
# the views read every port from 2.6 ps worse to 0.9 ps better.
HANDOFF_TOLERANCE_PS := 2
HANDOFF_PESSIMISM_PS := 8
handoff_flat_ports = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNER=$(2) SIGNOFF_MODE=$(1) \
    SDC=$(HANDOFF_DIR)/marne_$(1).sdc TOP_NETLIST=$(HANDOFF_DIR)/marne.v LANE_NETLIST=$(HANDOFF_DIR)/marne_lane.v \
    TOP_SPEF=$(HANDOFF_DIR)/spef/marne_$(2).spef LANE_SPEF=$(HANDOFF_DIR)/spef/marne_lane_$(2).spef \
    OUTPUT=$(HANDOFF_CHECK)/flat_$(1)_$(2).ports $(PNR) flow/handoff_flat_ports.tcl
handoff_view_ports = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNER=$(2) SIGNOFF_MODE=$(1) \
    TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) PESSIMISM_PS=$(HANDOFF_PESSIMISM_PS) LIBERTY=$(3) FLAT_PORTS=$(HANDOFF_CHECK)/flat_$(1)_$(2).ports \
    TOP_NETLIST=$(HANDOFF_DIR)/marne.v WORK=$(4) OUTPUT=$(4)/view_$(1)_$(2).rpt $(PNR) flow/handoff_model_ports.tcl

define handoff_check_rule
$(HANDOFF_CHECK)/flat_$(1)_$(2).ports: $(HANDOFF_DIR)/marne_$(1).sdc $(HANDOFF_DIR)/marne.v $(HANDOFF_DIR)/marne_lane.v \
        $(HANDOFF_SPEF) $(call flow_stamp,flow/handoff_flat_ports.tcl)
	mkdir -p $(HANDOFF_CHECK)
	$$(call run_logged,$$(call handoff_flat_ports,$(1),$(2)),$(HANDOFF_CHECK)/flat_$(1)_$(2).log)

# Each result is kept, pass or fail, so that every mode and corner runs
.PHONY: check-handoff-model-$(1)-$(2)
check-handoff-model-$(1)-$(2): $(HANDOFF_DIR)/marne_$(1)_$(2).lib $(HANDOFF_CHECK)/flat_$(1)_$(2).ports
	rm -f $(HANDOFF_CHECK)/view_$(1)_$(2).*
	( $$(call run_logged,$$(call handoff_view_ports,$(1),$(2),$(HANDOFF_DIR)/marne_$(1)_$(2).lib,$(HANDOFF_CHECK)),$(HANDOFF_CHECK)/view_$(1)_$(2).log) ) \
	    > $(HANDOFF_CHECK)/view_$(1)_$(2).make.log 2>&1 && echo pass > $(HANDOFF_CHECK)/view_$(1)_$(2).status \
	    || echo fail > $(HANDOFF_CHECK)/view_$(1)_$(2).status
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_rule,$(mode),$(corner)))))

# Any mode and corner that misses the tolerance, or does not run, fails the target
HANDOFF_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
check-handoff-models: $(foreach check,$(HANDOFF_CHECKS),check-handoff-model-$(subst _,-,$(check)))
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
	    log=$(HANDOFF_CHECK)/view_$$check.log; \
	    grep -h "^HANDOFF MODEL" $$log 2>/dev/null || echo "CHECK FAIL: $$check did not run ($$log)"; \
	    grep -h "^CHECK FAIL" $$log 2>/dev/null | head -5 || true; \
	    test "$$(cat $(HANDOFF_CHECK)/view_$$check.status 2>/dev/null)" = pass || status=1; \
	done; exit $$status

# Two bad views: one with 50 ps added to the setup and hold tables of dig0_valid,
# and one with 5 ps taken from the hold tables of pwdata[29], which reads that hold
# better than flat timing by more than the view may.
HANDOFF_BAD_CASE := tests/cases/handoff_model_bad/shift_tables.tcl
check-handoff-models-bad: $(HANDOFF_DIR)/marne_func_SS.lib $(HANDOFF_CHECK)/flat_func_SS.ports
	mkdir -p $(HANDOFF_CHECK)/bad $(HANDOFF_CHECK)/bad_optimistic
	tclsh $(HANDOFF_BAD_CASE) $(HANDOFF_DIR)/marne_func_SS.lib $(HANDOFF_CHECK)/bad/marne_func_SS.lib \
	    dig0_valid 50 setup_rising hold_rising
	$(call must_fail,$(call handoff_view_ports,func,SS,$(HANDOFF_CHECK)/bad/marne_func_SS.lib,$(HANDOFF_CHECK)/bad),$(HANDOFF_CHECK)/bad/check.log,dig0_valid setup .* worse)
	tclsh $(HANDOFF_BAD_CASE) $(HANDOFF_DIR)/marne_func_SS.lib $(HANDOFF_CHECK)/bad_optimistic/marne_func_SS.lib \
	    'pwdata[29]' -5 hold_rising
	$(call must_fail,$(call handoff_view_ports,func,SS,$(HANDOFF_CHECK)/bad_optimistic/marne_func_SS.lib,$(HANDOFF_CHECK)/bad_optimistic),$(HANDOFF_CHECK)/bad_optimistic/check.log,pwdata\[29\] hold .* better)

# Spare clusters
# The table of the top's clusters goes into the hand-off of its grade for later metal-only
# changes.
SPARE_TABLE_DOC := $(HANDOFF_COMMITTED)/spare_clusters.rst
SPARE_TABLE_TITLE := Spare clusters$(if $(GRADE_SUFFIX),$(comma) 1.4 GHz grade)
SPARE_TABLE_SOURCE := the routed layout in the build folder

.PHONY: spare-table-doc
spare-table-doc:
	$(PYTHON) flow/spare_table.py --def $(HANDOFF_TOP)/final.def --output $(SPARE_TABLE_DOC) \
	    --title "$(SPARE_TABLE_TITLE)" --source "$(SPARE_TABLE_SOURCE)"
