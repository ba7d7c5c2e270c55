# Cell classes, power groups and hold buffers of the routed levels

MEASURE_BUILD := $(BUILD_ROOT)/measure$(GRADE_SUFFIX)
PYTHON ?= python3
OPENROAD ?= openroad
MEASURE_POWER_CORNER := TT

# Inputs of a level
# LEVEL_BUILD_<level> and LEVEL_SIGNOFF_<level> point a level at another layout and sign-off
# folder, a frozen release for example. LEVEL_NETLISTS_<level> lists the synthesized netlists
# that its cells are named after: an ECO top takes the start's netlist first, then the new one.
# LEVEL_DESIGN_<level> lets two folders of one design be measured side by side.
# Without them a level's folders are those of the grade that GRADE names.
level_layout = $(or $(LEVEL_BUILD_$(1)),$(BUILD_ROOT)/$(call level_folder,$(1)))
level_signoff = $(or $(LEVEL_SIGNOFF_$(1)),$(BUILD_ROOT)/signoff/$(call level_folder,$(1)))
level_netlists = $(or $(LEVEL_NETLISTS_$(1)),$(BUILD_ROOT)/$(1)$(GRADE_SUFFIX)/synth.v)
level_design = $(or $(LEVEL_DESIGN_$(1)),$(1))

# Hardened blocks of each design, with their abstract and sign-off from the lane's own folders
MEASURE_BLOCKS_marne := marne_lane
level_blocks = $(MEASURE_BLOCKS_$(call level_design,$(1)))
level_lef = $(LEF_FILES) $(foreach block,$(call level_blocks,$(1)),$(call level_layout,$(block))/$(block).lef)
level_block_reports = $(foreach block,$(call level_blocks,$(1)),--block-report $(block)=$(call level_signoff,$(block))/report.json)

# Bounds on the buffers the layout adds, empty for none
# Release 1.2 halves the data buffers of the top and the hold buffers of the lane against
# release 1.1 (run 034: 18,047 data buffers at the ECO top, 1,564 hold buffers in the lane).
# Data buffers are the port, repair, rebuffer and hold buffers; clock tree cells are apart.
# They are goals of release 1.2 at the 1.2 GHz grade; the 1.4 GHz grade's buffers are counted
# and reported without a bound.
MAX_DATA_BUFFERS_marne := $(if $(GRADE_SUFFIX),,9023)
MAX_DATA_BUFFERS_marne_lane :=
MAX_HOLD_BUFFERS_marne :=
MAX_HOLD_BUFFERS_marne_lane := $(if $(GRADE_SUFFIX),,782)
level_bounds = $(if $(MAX_DATA_BUFFERS_$(1)),--max-data-buffers $(MAX_DATA_BUFFERS_$(1))) \
    $(if $(MAX_HOLD_BUFFERS_$(1)),--max-hold-buffers $(MAX_HOLD_BUFFERS_$(1)))

# $(call cell_classes,LEVEL,OPTIONS)
cell_classes = $(PYTHON) checks/cell_classes.py --def $(call level_layout,$(1))/final.def \
    --netlist $(call level_netlists,$(1)) --lef $(call level_lef,$(1)) --blocks $(call level_blocks,$(1)) \
    --level $(1) --output $(MEASURE_BUILD)/$(1) $(2)

.PHONY: measure check-cell-classes check-cell-classes-bad check-power-groups-bad check-hold-classes-bad
measure: measure-power-marne_lane measure-power-marne measure-hold-marne_lane

# The class check runs with the project's own checks in make signoff
checks: check-cell-classes
checks-bad: check-cell-classes-bad check-power-groups-bad check-hold-classes-bad

measure-classes-%:
	mkdir -p $(MEASURE_BUILD)/$*
	$(call cell_classes,$*,) > $(MEASURE_BUILD)/$*/classes.log 2>&1 || { tail -5 $(MEASURE_BUILD)/$*/classes.log; exit 1; }
	cat $(MEASURE_BUILD)/$*/classes.log

check-cell-classes: check-cell-classes-marne_lane check-cell-classes-marne

check-cell-classes-%:
	mkdir -p $(MEASURE_BUILD)/$*
	$(call cell_classes,$*,$(call level_bounds,$*)) > $(MEASURE_BUILD)/$*/check.log 2>&1 \
	    || { grep -h -e "^FIGURE" -e "^CHECK" $(MEASURE_BUILD)/$*/check.log; exit 1; }
	grep -h -e "^FIGURE" -e "^CHECK" $(MEASURE_BUILD)/$*/check.log

# Power by group
# The registers' clock pins are measured by a run of our own on the sign-off's database,
# parasitics, loads and workload activity, which must give the sign-off's instance power.
measure-power-%: measure-classes-%
	cd $(CURDIR) && SIGNOFF_DIR=$(call level_signoff,$*) CORNER=$(MEASURE_POWER_CORNER) \
	    OUTPUT_DIR=$(MEASURE_BUILD)/$* REGISTERS=$(MEASURE_BUILD)/$*/registers.txt THREADS=$(THREADS) \
	    LIBERTY="$(call kit_liberty,$(MEASURE_POWER_CORNER))" \
	    timeout 3600 $(OPENROAD) -no_splash -no_init -exit checks/register_clock_power.tcl \
	    > $(MEASURE_BUILD)/$*/register_clock_power.log 2>&1 \
	    || { tail -20 $(MEASURE_BUILD)/$*/register_clock_power.log; exit 1; }
	grep -q "^POWER DONE" $(MEASURE_BUILD)/$*/register_clock_power.log \
	    || { tail -20 $(MEASURE_BUILD)/$*/register_clock_power.log; exit 1; }
	$(PYTHON) checks/power_groups.py --instances $(call level_signoff,$*)/power/instances.tsv \
	    --report $(call level_signoff,$*)/report.json --cells $(MEASURE_BUILD)/$*/cells.tsv \
	    --limits signoff/$(call level_design,$*)$(GRADE_SUFFIX).limits.toml $(call level_block_reports,$*) \
	    --reproduced $(MEASURE_BUILD)/$*/power_instances.tsv --clock-pins $(MEASURE_BUILD)/$*/register_clock_pins.tsv \
	    --level $* --output $(MEASURE_BUILD)/$* > $(MEASURE_BUILD)/$*/power.log 2>&1 \
	    || { tail -5 $(MEASURE_BUILD)/$*/power.log; exit 1; }
	cat $(MEASURE_BUILD)/$*/power.log

# Hold buffers by path class
# Each hold buffer of the level is traced through the worst hold paths of every endpoint, at
# the sign-off's slow and fast corners in both modes, on the sign-off's parasitics. The lane's
# constraints give the classes and windows, so the target is the lane's.
HOLD_SCENES := SS_func SS_shift FF_func FF_shift
level_sdc = $(or $(LEVEL_SDC_$(1)),constraints/$(call level_design,$(1)).sdc)
hold_paths = $(foreach scene,$(HOLD_SCENES),$(MEASURE_BUILD)/$(1)/hold/$(scene).tsv)

measure-hold-marne_lane: measure-classes-marne_lane
	mkdir -p $(MEASURE_BUILD)/marne_lane/hold
	for scene in $(HOLD_SCENES); do \
	    log=$(MEASURE_BUILD)/marne_lane/hold/$$scene.log; \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) LEVEL=marne_lane CORNER=$${scene%_*} MODE=$${scene#*_} \
	        SDC=$(call level_sdc,marne_lane) NETLIST=$(call level_layout,marne_lane)/final.v \
	        SPEF=$(call level_signoff,marne_lane)/parasitics/$${scene%_*}.spef \
	        OUTPUT=$(MEASURE_BUILD)/marne_lane/hold/$$scene.tsv \
	        timeout 1800 $(PNR) checks/hold_classes.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -q "^HOLD DONE" $$log || { tail -20 $$log; exit 1; }; \
	    grep -h "^HOLD PATHS" $$log; \
	done
	$(PYTHON) checks/hold_classes.py --paths $(call hold_paths,marne_lane) --cells $(MEASURE_BUILD)/marne_lane/cells.tsv \
	    --level marne_lane --output $(MEASURE_BUILD)/marne_lane > $(MEASURE_BUILD)/marne_lane/hold.log 2>&1 \
	    || { tail -5 $(MEASURE_BUILD)/marne_lane/hold.log; exit 1; }
	cat $(MEASURE_BUILD)/marne_lane/hold.log

# Failing cases
# A tiny lane with one cell of each kind that the layout adds passes, and each bad input
# fails for its own reason: a line that is no DEF, a missing netlist, a cell that has no
# LEF, a cell that nothing names, and more data or hold buffers than their bounds. Spare
# cells count in a class of their own, with a spare flop whose clock is tied; a spare flop
# that is a scan flop fails.
CELL_CLASSES_CASES := tests/cases/cell_classes
CELL_CLASSES_BAD := $(MEASURE_BUILD)/bad
bad_classes = $(PYTHON) checks/cell_classes.py --def $(CELL_CLASSES_CASES)/$(1).def \
    --netlist $(or $(3),$(CELL_CLASSES_CASES)/synth.v) --lef $(LEF_FILES) --level bad \
    --output $(CELL_CLASSES_BAD)/$(1) $(2)

check-cell-classes-bad:
	mkdir -p $(CELL_CLASSES_BAD)
	$(call bad_classes,good,--max-data-buffers 5 --max-hold-buffers 2) > $(CELL_CLASSES_BAD)/good.log 2>&1 \
	    || { cat $(CELL_CLASSES_BAD)/good.log; exit 1; }
	$(call must_fail,$(call bad_classes,unparsed),$(CELL_CLASSES_BAD)/unparsed.log,unparsed line)
	$(call must_fail,$(call bad_classes,good,,$(CELL_CLASSES_CASES)/absent.v),$(CELL_CLASSES_BAD)/missing.log,missing file)
	$(call must_fail,$(call bad_classes,no_size),$(CELL_CLASSES_BAD)/no_size.log,without a LEF size)
	$(call must_fail,$(call bad_classes,unknown),$(CELL_CLASSES_BAD)/unknown.log,cannot classify)
	$(call must_fail,$(call bad_classes,good,--max-data-buffers 4),$(CELL_CLASSES_BAD)/data_bound.log,5 data buffers over the bound of 4)
	$(call must_fail,$(call bad_classes,good,--max-hold-buffers 1),$(CELL_CLASSES_BAD)/hold_bound.log,2 hold buffers over the bound of 1)
	$(call bad_classes,spare_good,--max-data-buffers 5) > $(CELL_CLASSES_BAD)/spare_good.log 2>&1 \
	    || { cat $(CELL_CLASSES_BAD)/spare_good.log; exit 1; }
	grep -q "^FIGURE spare_cells 3$$" $(CELL_CLASSES_BAD)/spare_good.log
	$(call must_fail,$(call bad_classes,spare_bad),$(CELL_CLASSES_BAD)/spare_bad.log,spare cell spare_00_flop is SDFHx1)

# The power groups of the tiny lane add up, and fail on an instance that has no class, a line
# that is no power table, and a total that is not the sign-off's.
bad_power = $(PYTHON) checks/power_groups.py --instances $(CELL_CLASSES_CASES)/power_$(1).tsv \
    --report $(CELL_CLASSES_CASES)/$(or $(2),report.json) --cells $(CELL_CLASSES_BAD)/good/cells.tsv \
    --limits signoff/marne_lane.limits.toml --level bad --output $(CELL_CLASSES_BAD)/power_$(1)

check-power-groups-bad: check-cell-classes-bad
	$(call bad_power,good) > $(CELL_CLASSES_BAD)/power_good.log 2>&1 || { cat $(CELL_CLASSES_BAD)/power_good.log; exit 1; }
	$(call must_fail,$(call bad_power,unattributed),$(CELL_CLASSES_BAD)/power_unattributed.log,have no class)
	$(call must_fail,$(call bad_power,unparsed),$(CELL_CLASSES_BAD)/power_unparsed.log,unparsed line)
	$(call must_fail,$(call bad_power,good,report_off.json),$(CELL_CLASSES_BAD)/power_total.log,power_mw is)

# The hold classes of the tiny lane's two hold buffers, and a path table that misses one
bad_hold = $(PYTHON) checks/hold_classes.py --paths $(CELL_CLASSES_CASES)/hold_$(1).tsv \
    --cells $(CELL_CLASSES_BAD)/good/cells.tsv --level bad --output $(CELL_CLASSES_BAD)/hold_$(1)

check-hold-classes-bad: check-cell-classes-bad
	$(call bad_hold,good) > $(CELL_CLASSES_BAD)/hold_good.log 2>&1 || { cat $(CELL_CLASSES_BAD)/hold_good.log; exit 1; }
	$(call must_fail,$(call bad_hold,missed),$(CELL_CLASSES_BAD)/hold_missed.log,lie on no timed path)
