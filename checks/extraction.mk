# The flow's parasitics against the sign-off's extraction, and the fit of the flow's layer values

EXTRACTION_BUILD := $(BUILD_ROOT)/extraction$(GRADE_SUFFIX)
PYTHON ?= python3
OPENROAD ?= openroad
EXTRACTION_SCRIPT := checks/extraction_compare.tcl
EXTRACTION_PY := $(PYTHON) checks/extraction_compare.py

# The ten worst setup endpoints at SS and hold endpoints at FF by the sign-off's extraction must
# read within 2% of the 833.3 ps clk_s period by the flow's.
EXTRACTION_PATHS := 10
EXTRACTION_LIMIT_PS := 16.7

# Inputs of a level
# LEVEL_BUILD_<level> and LEVEL_SIGNOFF_<level> point a level at another layout and sign-off
# folder, a frozen release for example, and LEVEL_DESIGN_<level> names its design. The sign-off
# folder must be of the level's final.def.
extraction_layout = $(or $(LEVEL_BUILD_$(1)),$(BUILD_ROOT)/$(call level_folder,$(1)))
extraction_signoff = $(or $(LEVEL_SIGNOFF_$(1)),$(BUILD_ROOT)/signoff/$(call level_folder,$(1)))
extraction_design = $(or $(LEVEL_DESIGN_$(1)),$(1))
extraction_lef = $(LEF_FILES) \
    $(if $(filter marne,$(call extraction_design,$(1))),$(call extraction_layout,marne_lane)/marne_lane.lef)
extraction_timing_script = $(call extraction_signoff,$(1))/timing/func/$(2)/sta.tcl

# Readings
# signoff and flow are the sign-off's SPEF and the flow's final.spef in the sign-off's timing
# session; estimate is the flow's estimate on the global routes of the final database with
# EXTRACTION_RC; router is the flow's final.spef in the router's own timer. Only flow is held
# to the limit.
EXTRACTION_READINGS := signoff flow estimate router
EXTRACTION_RC := flow/layer_rc.tcl
EXTRACTION_KIT_RC := $(PLATFORM_DIR)/setRC.tcl
EXTRACTION_CORNERS := SS FF
EXTRACTION_THREADS = $(or $(filter-out 0,$(shell echo $$(($(THREADS) / 2)))),1)
extraction_flow_spef = $(or $(EXTRACTION_FLOW_SPEF),$(call extraction_layout,$(1))/final.spef)
# $(call extraction_spef,LEVEL,READING,CORNER)
extraction_spef = $(if $(filter signoff,$(2)),$(call extraction_signoff,$(1))/parasitics/$(3).spef,$(if \
    $(filter estimate,$(2)),$(EXTRACTION_BUILD)/$(1)/estimate.spef,$(call extraction_flow_spef,$(1))))
# $(call extraction_timing,LEVEL,READING,CORNER)
extraction_timing = STEP=timing THREADS=$(EXTRACTION_THREADS) SIGNOFF_SCRIPT=$(call extraction_timing_script,$(1),$(3)) \
    SPEF=$(call extraction_spef,$(1),$(2),$(3)) ROWS=$(EXTRACTION_BUILD)/$(1)/$(2)_$(3).rows \
    $(if $(filter router,$(2)),LEF_FILES="$(call extraction_lef,$(1))" DEF=$(call extraction_layout,$(1))/final.def \
    $(PNR),$(OPENROAD) -no_splash -no_init -exit) $(EXTRACTION_SCRIPT) > $(EXTRACTION_BUILD)/$(1)/$(2)_$(3).log 2>&1
extraction_rows = $(foreach reading,$(EXTRACTION_READINGS),--rows $(reading)=$(subst $(space),$(comma),$(foreach \
    corner,$(EXTRACTION_CORNERS),$(EXTRACTION_BUILD)/$(1)/$(reading)_$(corner).rows)))

# $(call extraction_same_layout,LEVEL) fails unless the sign-off run read the level's final.def
# and the DEF has not changed since. The sign-off writes its own copy of the DEF, whose groups
# may come in another order, so the two are not compared byte for byte.
extraction_same_layout = read=$$(sed -n 's/^set ::so::def "\(.*\)"$$/\1/p' $(call extraction_signoff,$(1))/layout/export.tcl \
    2>/dev/null || true); \
    if [ -z "$$read" ] || [ "$$(realpath -q $$read)" != "$$(realpath -q $(call extraction_layout,$(1))/final.def)" ] || \
        [ $(call extraction_layout,$(1))/final.def -nt $(call extraction_signoff,$(1))/layout/final.def ]; then \
        echo "CHECK FAIL: the sign-off run in $(call extraction_signoff,$(1)) is not of $(call extraction_layout,$(1))/final.def"; \
        exit 1; fi

# $(call extraction_logged,COMMAND,LOG) runs the command with its output in LOG.
extraction_logged = $(1) > $(2) 2>&1 || { tail -20 $(2); echo "CHECK FAIL: $(2)"; exit 1; }

.PHONY: extraction-fit check-extraction-bad

# Comparison of one level
# Each corner's readings run one after the other, the two corners side by side.
extraction-compare-%:
	rm -rf $(EXTRACTION_BUILD)/$*
	mkdir -p $(EXTRACTION_BUILD)/$*
	@$(call extraction_same_layout,$*)
	$(if $(filter estimate,$(EXTRACTION_READINGS)),$(call extraction_logged,STEP=estimate THREADS=$(THREADS) LEVEL=$(call extraction_design,$*) \
	    SIGNOFF_SCRIPT=$(call extraction_timing_script,$*,SS) DATABASE=$(call extraction_layout,$*)/final.odb \
	    RC_FILE=$(EXTRACTION_RC) ESTIMATE=global_routing SPEF=$(EXTRACTION_BUILD)/$*/estimate.spef \
	    $(PNR) $(EXTRACTION_SCRIPT),$(EXTRACTION_BUILD)/$*/estimate.log))
	$(call extraction_logged,$(EXTRACTION_PY) totals --output $(EXTRACTION_BUILD)/$*/totals.rpt \
	    $(foreach reading,$(filter signoff,$(EXTRACTION_READINGS)) $(filter-out signoff router,$(EXTRACTION_READINGS)),--spef $(reading)=$(call extraction_spef,$*,$(reading),SS)),$(EXTRACTION_BUILD)/$*/totals.log)
	$(call extraction_logged,$(EXTRACTION_PY) layers --def $(call extraction_layout,$*)/final.def \
	    --lef $(firstword $(LEF_FILES)) --output $(EXTRACTION_BUILD)/$*/layers.rpt \
	    $(foreach reading,$(filter-out router estimate,$(EXTRACTION_READINGS)),--spef $(reading)=$(call extraction_spef,$*,$(reading),SS)) \
	    --rc $(basename $(notdir $(EXTRACTION_KIT_RC)))=$(EXTRACTION_KIT_RC) \
	    --rc $(basename $(notdir $(EXTRACTION_RC)))=$(EXTRACTION_RC),$(EXTRACTION_BUILD)/$*/layers.log)
	@$(foreach corner,$(EXTRACTION_CORNERS),( $(foreach reading,$(EXTRACTION_READINGS),\
	    timeout $(CHECK_TIMEOUT_S) env $(call extraction_timing,$*,$(reading),$(corner)) &&) true ) & ) wait
	@status=0; for log in $(foreach corner,$(EXTRACTION_CORNERS),$(foreach reading,$(EXTRACTION_READINGS),\
	    $(EXTRACTION_BUILD)/$*/$(reading)_$(corner).log)); do \
	    grep -q "^TIMED" $$log || { tail -5 $$log; echo "CHECK FAIL: $$log"; status=1; }; \
	done; exit $$status
	$(EXTRACTION_PY) slacks $(call extraction_rows,$*) --checked flow --count $(EXTRACTION_PATHS) \
	    --limit $(EXTRACTION_LIMIT_PS) --output $(EXTRACTION_BUILD)/$*/slacks.rpt

# The bad case reads the lane's sign-off SPEF with its capacitance and resistance units raised
# by a quarter as the flow's
EXTRACTION_BAD_CASE := tests/cases/extraction/scaled_units.sed

check-extraction-bad:
	mkdir -p $(EXTRACTION_BUILD)/bad
	sed -f $(EXTRACTION_BAD_CASE) $(call extraction_signoff,marne_lane)/parasitics/SS.spef > $(EXTRACTION_BUILD)/bad/scaled.spef
	$(call must_fail,$(CHECK_MAKE) extraction-compare-marne_lane EXTRACTION_READINGS="signoff flow" \
	    EXTRACTION_FLOW_SPEF=$(EXTRACTION_BUILD)/bad/scaled.spef EXTRACTION_BUILD=$(EXTRACTION_BUILD)/bad,$(EXTRACTION_BUILD)/bad.log,CHECK FAIL: setup of)

# Fit of the flow's layer values
# Over the routed levels of EXTRACTION_FIT_LEVELS and their sign-off extraction at SS: the
# layers first, then the wires of placement estimates that go with them. A pattern of parallel
# wires, extracted as the sign-off extracts, stands in for layers that no level routes on.
EXTRACTION_FIT_LEVELS := marne_lane marne
EXTRACTION_FIT_SOURCE = the routed $(subst $(space),$(comma) ,$(EXTRACTION_FIT_LEVELS))
EXTRACTION_FIT_OUTPUT := $(EXTRACTION_BUILD)/fit/layer_rc.tcl
FIT_BUILD = $(EXTRACTION_BUILD)/fit
SIGNOFF_CUT_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
fit_level = $(call extraction_design,$(1))=$(call extraction_layout,$(1))/final.def,$(call extraction_signoff,$(1))/parasitics/SS.spef
fit_command = $(EXTRACTION_PY) fit --pattern $(FIT_BUILD)/pattern.def,$(FIT_BUILD)/pattern.spef \
    --lef $(firstword $(LEF_FILES)) --kit-rc $(EXTRACTION_KIT_RC) --source "$(EXTRACTION_FIT_SOURCE)" \
    --generated-by "make extraction-fit (checks/extraction.mk, checks/extraction_compare.py fit)"
# $(call fit_estimate,LEVEL,SCALE) writes the placement estimate with every wire at SCALE fF/um
# and SCALE ohm/um on top of the fitted layers.
define fit_estimate
	{ cat $(FIT_BUILD)/layers.tcl; for kind in signal clock; do \
	    echo "set_wire_rc -$$kind -resistance $(2)e-3 -capacitance $(2)"; done; } > $(FIT_BUILD)/wire_$(2).tcl
	$(call extraction_logged,STEP=estimate THREADS=$(THREADS) LEVEL=$(call extraction_design,$(1)) \
	    SIGNOFF_SCRIPT=$(call extraction_timing_script,$(1),SS) \
	    DATABASE=$(call extraction_layout,$(1))/final.odb RC_FILE=$(FIT_BUILD)/wire_$(2).tcl ESTIMATE=placement \
	    SPEF=$(FIT_BUILD)/$(1)_wire_$(2).spef $(PNR) $(EXTRACTION_SCRIPT),$(FIT_BUILD)/$(1)_wire_$(2).log)

endef

extraction-fit:
	rm -rf $(FIT_BUILD)
	mkdir -p $(FIT_BUILD)
	@$(foreach level,$(EXTRACTION_FIT_LEVELS),$(call extraction_same_layout,$(level));)
	$(EXTRACTION_PY) pattern --lef $(firstword $(LEF_FILES)) --output $(FIT_BUILD)/pattern.def
	$(call extraction_logged,STEP=extract THREADS=$(THREADS) LEF_FILES=$(firstword $(LEF_FILES)) \
	    DEF=$(FIT_BUILD)/pattern.def RULES=$(PLATFORM_DIR)/rcx_patterns.rules CUT_RESISTANCE="$(SIGNOFF_CUT_OHMS)" \
	    MODEL_INDEX=0 SPEF=$(FIT_BUILD)/pattern.spef $(OPENROAD) -no_splash -no_init -exit $(EXTRACTION_SCRIPT),$(FIT_BUILD)/pattern.log)
	$(call extraction_logged,$(fit_command) $(foreach level,$(EXTRACTION_FIT_LEVELS),--level $(call fit_level,$(level))) \
	    --output $(FIT_BUILD)/layers.tcl,$(FIT_BUILD)/layers.log)
	$(foreach level,$(EXTRACTION_FIT_LEVELS),$(call fit_estimate,$(level),1)$(call fit_estimate,$(level),2))
	$(call extraction_logged,$(fit_command) --output $(EXTRACTION_FIT_OUTPUT) $(foreach level,$(EXTRACTION_FIT_LEVELS),\
	    --level $(call fit_level,$(level)),$(FIT_BUILD)/$(level)_wire_1.spef$(comma)$(FIT_BUILD)/$(level)_wire_2.spef),$(FIT_BUILD)/fit.log)
	cat $(EXTRACTION_FIT_OUTPUT)
