# Project checks beside sign-off, each with a failing case from tests/cases

CHECKS_BUILD := $(BUILD_ROOT)/checks$(GRADE_SUFFIX)
CHECK_TIMEOUT_S := 3600
PYTHON ?= python3
CHECK_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.v rtl/mem/*.v rtl/top/*.v)) $(MEMORY_MODELS)
# The failing cases rerun a check with other inputs, from the makefile that make started with
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Limits of the specification
LATENCY_LIMIT_CLK_H := 100
SLVT_LIMIT_PCT := 35
UTILIZATION_TARGET_marne_lane := 56
UTILIZATION_TARGET_marne := 52
INSERTION_LIMIT_PS := 700
SKEW_LIMIT_PS := 100

# Levels under check, of the grade that GRADE names
TOP_BUILD ?= $(BUILD_ROOT)/$(TOP_FOLDER)
LANE_BUILD_DIR ?= $(BUILD_ROOT)/marne_lane$(GRADE_SUFFIX)
level_build = $(if $(filter marne,$(1)),$(TOP_BUILD),$(LANE_BUILD_DIR))

# Layout stage under check
# The placed databases until both levels are routed, then the routed ones. The clock tree
# check needs a built tree, so it starts from the tree stage.
both_have = $(and $(wildcard $(TOP_BUILD)/$(1)),$(wildcard $(LANE_BUILD_DIR)/$(1)))
CHECK_STAGE ?= $(if $(call both_have,final.v),final,placed)
CLOCK_STAGE ?= $(if $(call both_have,final.odb),final,cts)

# $(call run_logged,COMMAND,LOG) runs the command under the time limit, with its output in LOG.
run_logged = timeout $(CHECK_TIMEOUT_S) env $(1) > $(2) 2>&1 || { tail -30 $(2); echo "CHECK FAIL: $(2)"; exit 1; }

# $(call must_fail,COMMAND,LOG,FINDING): the command fails on a bad input, and for the expected reason.
define must_fail
	if timeout $(CHECK_TIMEOUT_S) env $(1) > $(2) 2>&1; then \
	    tail -20 $(2); echo "the check passed a bad input ($(2))"; exit 1; fi
	grep -q -e '$(3)' $(2) || { tail -20 $(2); echo "the check failed without finding '$(3)'"; exit 1; }
	grep -h -e '^CHECK FAIL' $(2) | head -5
endef

.PHONY: checks checks-bad check-four-state check-four-state-bad check-scan-shift check-scan-shift-bad \
    check-scan-spares-bad check-latency check-latency-bad check-cell-mix check-cell-mix-bad check-slack-table check-slack-table-bad \
    slack-table-doc check-clock-tree check-clock-tree-bad check-lane-boundary check-lane-boundary-bad

checks: check-four-state check-scan-shift check-latency check-cell-mix check-slack-table check-clock-tree \
    check-lane-boundary check-handoff-models
checks-bad: check-four-state-bad check-scan-shift-bad check-scan-spares-bad check-latency-bad check-cell-mix-bad \
    check-slack-table-bad check-clock-tree-bad check-lane-boundary-bad check-handoff-models-bad

# Four-state reset
# The top's RTL from an unknown state, with both resets at their minimum length. The bad case
# has a divider that never leaves the unknown state.
FOUR_STATE_BENCH := tests/cases/marne_four_state_tb.sv
FOUR_STATE_BAD_RTL := $(filter-out rtl/top/marne_clock_divider.v,$(CHECK_RTL)) \
    tests/cases/four_state_bad/marne_clock_divider.v

check-four-state:
	mkdir -p $(CHECKS_BUILD)/four_state
	$(call run_logged,$(call simulate,marne_four_state_tb,$(CHECK_RTL) $(FOUR_STATE_BENCH),),$(CHECKS_BUILD)/four_state/run.log)
	grep -h "X-CHECK" $(CHECKS_BUILD)/four_state/run.log
	$(PYTHON) checks/sim_result.py $(CHECKS_BUILD)/four_state/run.log "FOUR STATE PASS"

check-four-state-bad:
	mkdir -p $(CHECKS_BUILD)/four_state_bad
	$(call simulate,marne_four_state_tb,$(FOUR_STATE_BAD_RTL) $(FOUR_STATE_BENCH),) \
	    > $(CHECKS_BUILD)/four_state_bad/run.log 2>&1 || true
	$(call must_fail,$(PYTHON) checks/sim_result.py $(CHECKS_BUILD)/four_state_bad/run.log "FOUR STATE PASS",$(CHECKS_BUILD)/four_state_bad/check.log,FOUR STATE FAIL)

# Latency from a lane's trigger input to the phase at the sequencer
# The bad case holds records and estimates 40 more clk_h cycles at the lane boundary.
LATENCY_BENCH := tests/cases/marne_latency_tb.sv
LATENCY_BAD_RTL := $(filter-out rtl/top/marne_boundary.v,$(CHECK_RTL)) tests/cases/latency_bad/marne_boundary.v

check-latency:
	mkdir -p $(CHECKS_BUILD)/latency
	$(call run_logged,$(call simulate,marne_latency_tb,$(CHECK_RTL) $(LATENCY_BENCH),),$(CHECKS_BUILD)/latency/run.log)
	grep -h "^LATENCY:" $(CHECKS_BUILD)/latency/run.log
	$(PYTHON) checks/sim_result.py $(CHECKS_BUILD)/latency/run.log "LATENCY MEASURED" "latency_clk_h<=$(LATENCY_LIMIT_CLK_H)"

check-latency-bad:
	mkdir -p $(CHECKS_BUILD)/latency_bad
	$(call run_logged,$(call simulate,marne_latency_tb,$(LATENCY_BAD_RTL) $(LATENCY_BENCH),),$(CHECKS_BUILD)/latency_bad/run.log)
	$(call must_fail,$(PYTHON) checks/sim_result.py $(CHECKS_BUILD)/latency_bad/run.log "LATENCY MEASURED" "latency_clk_h<=$(LATENCY_LIMIT_CLK_H)",$(CHECKS_BUILD)/latency_bad/check.log,over the limit)

# Scan shift through every chain of the stitched netlists
# Cell models come from the slow Liberty. At the top every lane instance takes the lane's
# netlist, so the lanes' chains are shifted through the top's ports as well.
CELL_MODELS_FILE := $(CHECKS_BUILD)/cell_models.v

$(CELL_MODELS_FILE): tools/make.mk
	mkdir -p $(@D)
	$(call cell_models,$@.new) > $(CHECKS_BUILD)/cell_models.log 2>&1 || { tail -20 $(CHECKS_BUILD)/cell_models.log; exit 1; }
	mv -f $@.new $@

SCAN_BENCH_marne_lane := marne_lane_scan_tb
SCAN_BENCH_marne := marne_scan_tb
scan_netlist = $(call level_build,$(1))/$(CHECK_STAGE).v
SCAN_NETLISTS_marne_lane = $(call scan_netlist,marne_lane)
SCAN_NETLISTS_marne = $(call scan_netlist,marne_lane) $(call scan_netlist,marne) $(MEMORY_MODELS)
SCAN_TRACE_marne_lane = --level marne_lane --netlist $(call scan_netlist,marne_lane) \
    --report $(LANE_BUILD_DIR)/scan_chains.rpt
SCAN_TRACE_marne = --level marne --netlist $(call scan_netlist,marne) --report $(TOP_BUILD)/scan_chains.rpt \
    --lane-netlist $(call scan_netlist,marne_lane) --lane-report $(LANE_BUILD_DIR)/scan_chains.rpt

# $(call scan_shift,BENCH,TRACE_OPTIONS,NETLISTS,FOLDER)
define scan_shift
	rm -rf $(4)
	mkdir -p $(4)
	$(PYTHON) checks/scan_chains.py $(2) --models $(CELL_MODELS_FILE) $(MEMORY_MODELS) \
	    --extra-models $(4)/extra_models.v --plusargs $(4)/chains.args > $(4)/chains.log 2>&1 \
	    || { cat $(4)/chains.log; exit 1; }
	grep -h "chain" $(4)/chains.log
	$(call run_logged,$(call simulate,$(1),$(CELL_MODELS_FILE) $(4)/extra_models.v $(3) tests/cases/scan_shifter.sv tests/cases/$(1).sv,$$(cat $(4)/chains.args)),$(4)/run.log)
	$(PYTHON) checks/sim_result.py $(4)/run.log "SCAN SHIFT PASS" "scan_shift_errors<=0"
endef

check-scan-shift: check-scan-shift-marne_lane check-scan-shift-marne

check-scan-shift-%: $(CELL_MODELS_FILE)
	$(call scan_shift,$(SCAN_BENCH_$*),$(SCAN_TRACE_$*),$(SCAN_NETLISTS_$*),$(CHECKS_BUILD)/scan_shift/$*)

# The bad lane has a flop whose scan enable is tied low in chain 1
SCAN_BAD_CASE := tests/cases/scan_bad

check-scan-shift-bad: $(CELL_MODELS_FILE)
	$(call must_fail,$(CHECK_MAKE) check-scan-shift-marne_lane \
	    SCAN_TRACE_marne_lane="--level marne_lane --netlist $(SCAN_BAD_CASE)/marne_lane.v --report $(SCAN_BAD_CASE)/scan_chains.rpt" \
	    SCAN_NETLISTS_marne_lane=$(SCAN_BAD_CASE)/marne_lane.v CHECKS_BUILD=$(CHECKS_BUILD)/scan_bad,$(CHECKS_BUILD)/scan_shift_bad.log,SCAN SHIFT FAIL)

# The lane with good chains and a spare flop on clk_h fails before it is shifted
SCAN_SPARE_BAD_CASE := tests/cases/scan_spare_bad

check-scan-spares-bad: $(CELL_MODELS_FILE)
	$(call must_fail,$(CHECK_MAKE) check-scan-shift-marne_lane \
	    SCAN_TRACE_marne_lane="--level marne_lane --netlist $(SCAN_SPARE_BAD_CASE)/marne_lane.v --report $(SCAN_SPARE_BAD_CASE)/scan_chains.rpt" \
	    SCAN_NETLISTS_marne_lane=$(SCAN_SPARE_BAD_CASE)/marne_lane.v CHECKS_BUILD=$(CHECKS_BUILD)/scan_spare_bad,$(CHECKS_BUILD)/scan_spare_bad.log,spare flop spare_00_flop takes CLK)

# SLVT share and utilization
# Taps, fillers and decaps are left out of the cell count. Utilization is reported at
# placement, against the floorplan's starting figure, and at the stage under check; neither
# is judged here.
CELL_MIX_STAGE = $(if $(filter final,$(CHECK_STAGE)),routed,$(CHECK_STAGE))
cell_mix_lef = $(LEF_FILES) $(if $(filter marne,$(1)),$(LANE_BUILD_DIR)/marne_lane.lef)
# $(call cell_mix,LEVEL,DEF,STAGE,PLACED_DEF)
cell_mix = $(PYTHON) checks/cell_mix.py --def $(2) --stage $(3) --placed-def $(4) --lef $(call cell_mix_lef,$(1)) \
    --level $(1) --block marne_lane --slvt-max $(SLVT_LIMIT_PCT) --utilization-target $(UTILIZATION_TARGET_$(1))

check-cell-mix: check-cell-mix-marne_lane check-cell-mix-marne

check-cell-mix-%:
	mkdir -p $(CHECKS_BUILD)/cell_mix
	$(call run_logged,$(call cell_mix,$*,$(call level_build,$*)/$(CHECK_STAGE).def,$(CELL_MIX_STAGE),$(call level_build,$*)/placed.def),$(CHECKS_BUILD)/cell_mix/$*.log)
	cat $(CHECKS_BUILD)/cell_mix/$*.log

# The bad lane has four SLVT cells in ten
check-cell-mix-bad:
	mkdir -p $(CHECKS_BUILD)/cell_mix
	$(call must_fail,$(call cell_mix,marne_lane,tests/cases/slvt_bad/marne_lane.def,placed,tests/cases/slvt_bad/marne_lane.def),$(CHECKS_BUILD)/cell_mix/bad.log,SLVT 40.00%)

# Flat slack table
# Before routing, each level's parasitics are estimated from its placement and the clocks
# are ideal. After routing, the extracted SPEF of each level is read and the clocks propagate.
SLACK_BUILD := $(CHECKS_BUILD)/slack_table
# The routed levels are timed with the hand-off constraints of the top, whose port budgets count
# from the top's own reference registers as integration sees them. The project's constraints,
# read on the flat netlist, would take the reference from the mean of every register, the
# lanes' among them.
SLACK_SDC = $(if $(filter final,$(CHECK_STAGE)),$(HANDOFF_DIR)/marne_func.sdc,constraints/marne.sdc)
# Each grade's table is handed off with its views.
SLACK_TABLE_DOC := handoff$(if $(GRADE_SUFFIX),/g$(GRADE))/slack_table.rst
# The build that the table is written from, as the documents name it
SLACK_SOURCE := the layouts in the build folder
slack_spef = $(if $(filter final,$(CHECK_STAGE)),$(call level_build,$(1))/final.spef,$(SLACK_BUILD)/$(1).spef)
estimate_spef = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(1) SPEF=$(2) NETLIST=$(3) \
    $(PNR) checks/estimate_spef.tcl
flat_timing = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) STAGE=$(CHECK_STAGE) \
    TOP_NETLIST=$(TOP_BUILD)/$(CHECK_STAGE).v LANE_NETLIST=$(LANE_BUILD_DIR)/$(CHECK_STAGE).v \
    TOP_SPEF=$(call slack_spef,marne) LANE_SPEF=$(call slack_spef,marne_lane) SDC=$(2) ROWS=$(3) \
    $(PNR) checks/flat_timing.tcl

slack_estimate = $(if $(filter placed,$(CHECK_STAGE)),$(call run_logged,$(call estimate_spef,$(call level_build,$(1))/placed.odb,$(SLACK_BUILD)/$(1).spef,),$(SLACK_BUILD)/estimate_$(1).log))

# $(call slack_table,SDC,FOLDER)
define slack_table
	rm -rf $(2)
	mkdir -p $(2)
	$(call slack_estimate,marne_lane)
	$(call slack_estimate,marne)
	$(call run_logged,$(call flat_timing,SS,$(1),$(2)/SS.rows),$(2)/SS.log)
	$(call run_logged,$(call flat_timing,FF,$(1),$(2)/FF.rows),$(2)/FF.log)
	$(PYTHON) checks/slack_table.py --rows $(2)/SS.rows $(2)/FF.rows --stage $(CHECK_STAGE) --output $(2)/slack_table.rst \
	    --source "$(SLACK_SOURCE)" --grade $(GRADE)
endef

check-slack-table:
	$(call slack_table,$(SLACK_SDC),$(SLACK_BUILD))

# The table is copied for the documents whether or not it shows negative slack
slack-table-doc:
	$(CHECK_MAKE) check-slack-table || true
	cp $(SLACK_BUILD)/slack_table.rst $(SLACK_TABLE_DOC)

# The bad case adds 900 ps of setup uncertainty to clk_h
check-slack-table-bad:
	$(call must_fail,$(CHECK_MAKE) check-slack-table SLACK_SDC=tests/cases/slack_table_bad/marne.sdc \
	    SLACK_BUILD=$(CHECKS_BUILD)/slack_table_bad,$(CHECKS_BUILD)/slack_table_bad.log,clk_h->clk_h setup -)

# Insertion delay and skew
# The top is timed flat with the lanes' netlists, so its figures reach every register from
# the clk_s pin. A tree stage has no netlist or SPEF of its own, so both are written from its
# database with estimated parasitics.
CLOCK_BUILD := $(CHECKS_BUILD)/clock_tree
clock_netlist = $(if $(filter final,$(CLOCK_STAGE)),$(call level_build,$(1))/final.v,$(CLOCK_BUILD)/$(2)/$(1).v)
clock_spef = $(if $(filter final,$(CLOCK_STAGE)),$(call level_build,$(1))/final.spef,$(CLOCK_BUILD)/$(2)/$(1).spef)
CLOCK_LEVELS_marne_lane := marne_lane
CLOCK_LEVELS_marne := marne_lane marne
CLOCK_SDC_marne_lane := constraints/marne_lane.sdc
CLOCK_SDC_marne := constraints/marne.sdc
clock_tree = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=SS SDC=$(2) \
    INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
    TOP_NETLIST=$(call clock_netlist,marne,$(1)) LANE_NETLIST=$(call clock_netlist,marne_lane,$(1)) \
    TOP_SPEF=$(call clock_spef,marne,$(1)) LANE_SPEF=$(call clock_spef,marne_lane,$(1)) $(PNR) checks/clock_tree.tcl

check-clock-tree: check-clock-tree-marne_lane check-clock-tree-marne

# $(call clock_estimate,CHECKED_LEVEL,LEVEL)
clock_estimate = $(if $(and $(filter cts,$(CLOCK_STAGE)),$(filter $(2),$(CLOCK_LEVELS_$(1)))),\
    rm -f $(CLOCK_BUILD)/$(1)/$(2).v $(CLOCK_BUILD)/$(1)/$(2).spef && \
    $(call run_logged,$(call estimate_spef,$(call level_build,$(2))/cts.odb,$(CLOCK_BUILD)/$(1)/$(2).spef,$(CLOCK_BUILD)/$(1)/$(2).v),$(CLOCK_BUILD)/$(1)/estimate_$(2).log))

check-clock-tree-%:
	mkdir -p $(CLOCK_BUILD)/$*
	$(call clock_estimate,$*,marne_lane)
	$(call clock_estimate,$*,marne)
	$(call run_logged,$(call clock_tree,$*,$(or $(CLOCK_SDC),$(CLOCK_SDC_$*))),$(CLOCK_BUILD)/$*/run.log)
	grep -h -e "^SS " -e "FIGURE" -e "CHECK" $(CLOCK_BUILD)/$*/run.log

# The bad case adds 600 ps of clk_s source latency to the lane's constraints
check-clock-tree-bad:
	$(call must_fail,$(CHECK_MAKE) check-clock-tree-marne_lane CLOCK_SDC=tests/cases/clock_tree_bad/marne_lane.sdc \
	    CLOCK_BUILD=$(CHECKS_BUILD)/clock_tree_bad,$(CHECKS_BUILD)/clock_tree_bad.log,clk_s insertion [0-9.]* ps over)

# Lane boundary
# The lane's constraints assume a window for the lag of clk_h behind clk_s and a minimum
# input delay on the control ports. Flat timing of the routed top, at each corner and mode,
# must deliver both. The bad case narrows the window to nothing and asks 200 ps of the
# control ports.
BOUNDARY_BUILD := $(CHECKS_BUILD)/lane_boundary
BOUNDARY_LANE_SDC := constraints/marne_lane.sdc
BOUNDARY_SCENES := SS,func TT,func FF,func SS,shift TT,shift FF,shift
lane_boundary = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) MODE=$(2) LANE_SDC=$(3) \
    SDC=constraints/marne.sdc TOP_NETLIST=$(TOP_BUILD)/final.v LANE_NETLIST=$(LANE_BUILD_DIR)/final.v \
    TOP_SPEF=$(TOP_BUILD)/final.spef LANE_SPEF=$(LANE_BUILD_DIR)/final.spef $(PNR) checks/lane_boundary.tcl

check-lane-boundary:
	rm -rf $(BOUNDARY_BUILD)
	mkdir -p $(BOUNDARY_BUILD)
	@for scene in $(BOUNDARY_SCENES); do \
	    corner=$${scene%,*}; mode=$${scene#*,}; \
	    timeout $(CHECK_TIMEOUT_S) env $(call lane_boundary,$$corner,$$mode,$(BOUNDARY_LANE_SDC)) \
	        > $(BOUNDARY_BUILD)/$$corner-$$mode.log 2>&1 & \
	done; wait
	@status=0; for scene in $(BOUNDARY_SCENES); do \
	    log=$(BOUNDARY_BUILD)/$${scene%,*}-$${scene#*,}.log; \
	    grep -h -e "^LANE SDC" -e "^SPREAD" -e "^REFERENCE" -e "^CHECK" $$log || true; \
	    grep -q "^CHECK PASS" $$log || { echo "CHECK FAIL: $$log"; status=1; }; \
	done; exit $$status

check-lane-boundary-bad:
	$(call must_fail,$(CHECK_MAKE) check-lane-boundary BOUNDARY_LANE_SDC=tests/cases/lane_boundary_bad/marne_lane.sdc \
	    BOUNDARY_SCENES=FF$(comma)func BOUNDARY_BUILD=$(CHECKS_BUILD)/lane_boundary_bad,$(CHECKS_BUILD)/lane_boundary_bad.log,outside the lane window)
