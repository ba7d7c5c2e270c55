# Marne-ETS build: synthesis, layout, simulation, equivalence and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD_ROOT := build
STAMPS := $(BUILD_ROOT)/stamps
THREADS := 4
# The layout's result depends on its thread count, so it is pinned whatever THREADS is.
LAYOUT_THREADS := 8
LEVELS := marne_lane marne
# Grades
# Each level is built for each grade: the 1.2 GHz grade in build/marne_lane and build/marne,
# the 1.4 GHz grade in folders with the suffix _g1400. A folder's name gives its design and
# its grade, and every step passes the grade to the constraints as MARNE_GRADE. GRADE picks the
# grade of the hand-off views and the own checks (make checks GRADE=1400).
BUILDS := marne_lane marne marne_lane_g1400 marne_g1400
design_of = $(patsubst %_g1400,%,$(1))
grade_of = $(if $(filter %_g1400,$(1)),1400,1200)
grade_suffix = $(if $(filter 1400,$(1)),_g1400)
GRADE := 1200
GRADE_SUFFIX := $(call grade_suffix,$(GRADE))
export MARNE_GRADE := $(GRADE)
GRADES := 1200 1400
# The top's folder of the grade under check, and any level's
TOP_FOLDER := marne$(GRADE_SUFFIX)
level_folder = $(1)$(GRADE_SUFFIX)
# The lane's timing view, for the top's synthesis once the lane is laid out
LANE_LIBERTY :=

empty :=
space := $(empty) $(empty)
comma := ,

# Kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS := RVT LVT SLVT
KIT_GROUPS := AO INVBUF OA SEQ SIMPLE
kit_liberty = $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*)))
LIBERTY_SS := $(call kit_liberty,SS)
MEMORIES := fakeram7_128x64 fakeram_256x64
LIBERTY_MEMORIES := $(foreach memory,$(MEMORIES),$(KIT_LIB)/$(memory).lib)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) sim/icg_slvt.v
export LIBERTY_SS LEF_FILES

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.v))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/mem/*.v rtl/top/*.v)) rtl/lane/marne_lane.v
MEMORY_MODELS := $(foreach memory,$(MEMORIES),sim/$(memory).v)
MODEL_PACKAGES := tb/model/marne_model_pkg.sv tb/model/marne_top_model_pkg.sv

include tools/make.mk

.PHONY: mutant-proofs all synth sim equivalence ci ci-lock ci-layout ci-layout-check-bad signoff lags clean FORCE
all: synth

# Content stamps
# $(STAMPS)/NAME.sha256 changes its date only when the content of its files or its settings
# change, so rules that depend on stamps ignore dates from a checkout or a copy.
# $(call content_stamp,NAME,FILES,SETTINGS)
define content_stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo $(call shell_quote,$(3)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

shell_quote = '$(subst ','\'',$(1))'

# Writes $(1).new over $(1) only where the content differs.
keep_if_same = if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

FORCE:

.PRECIOUS: $(BUILD_ROOT)/%/synth.done $(BUILD_ROOT)/lags/%/synth.done

# Synthesis
# The netlist is replaced only when its content changes, so the layout that reads it is not
# redone for an unchanged result.
SYNTH_INPUTS_marne_lane := $(LANE_RTL) constraints/marne_lane.sdc tools/synth_marne_lane.tcl tools/synth_setup.tcl
SYNTH_WORDS_marne_lane = $(LANE_RTL)
SYNTH_INPUTS_marne := $(TOP_RTL) constraints/marne.sdc tools/synth_marne.tcl tools/synth_setup.tcl $(LANE_LIBERTY)
SYNTH_WORDS_marne = $(TOP_RTL)
MACROS_marne_lane :=
MACROS_marne := $(LIBERTY_MEMORIES)

$(foreach build,$(BUILDS),$(eval $(call content_stamp,synth-$(build),$(SYNTH_INPUTS_$(call design_of,$(build))),$(call synthesize,$(call design_of,$(build)),FOLDER,$(SYNTH_WORDS_$(call design_of,$(build)))) $(LIBERTY_SS) $(MACROS_$(call design_of,$(build))) grade $(call grade_of,$(build)))))

$(BUILD_ROOT)/%/synth.done: $(STAMPS)/synth-%.sha256
	mkdir -p $(@D)/next
	MARNE_GRADE=$(call grade_of,$*) LAGS= LIBERTY_MACROS="$(MACROS_$(call design_of,$*))" LANE_LIBERTY="$(LANE_LIBERTY)" \
	    $(call synthesize,$(call design_of,$*),$(@D)/next,$(SYNTH_WORDS_$(call design_of,$*))) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	mv -f $(@D)/next/synth.v $(@D)/synth.v.new
	$(call keep_if_same,$(@D)/synth.v)
	cp constraints/$(call design_of,$*).sdc $(@D)/synth.sdc.new
	$(call keep_if_same,$(@D)/synth.sdc)
	rm -rf $(@D)/stages
	mv -f $(@D)/next/stages $(@D)/stages
	mv -f $(@D)/next/* $(@D)/
	rmdir $(@D)/next
	grep -h "\[FLOW-040\]" $(@D)/synth.log
	touch $@

$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/synth.done
	@:

synth: $(foreach build,$(BUILDS),$(BUILD_ROOT)/$(build)/synth.v)
synth-%: $(BUILD_ROOT)/%/synth.v ;

# Size study of the lane at each accepted lag count
LAGS_STUDY := 12 16 20 24
lags: $(foreach lags,$(LAGS_STUDY),$(BUILD_ROOT)/lags/$(lags)/synth.done)
	@for lags in $(LAGS_STUDY); do \
	    printf 'LAGS %s: ' $$lags; grep -h "\[FLOW-040\]" $(BUILD_ROOT)/lags/$$lags/synth.log; \
	done

$(foreach lags,$(LAGS_STUDY),$(eval $(call content_stamp,lags-$(lags),$(SYNTH_INPUTS_marne_lane),$(lags))))

$(BUILD_ROOT)/lags/%/synth.done: $(STAMPS)/lags-%.sha256
	mkdir -p $(@D)
	LAGS=$* $(call synthesize,marne_lane,$(@D),$(LANE_RTL)) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	touch $@

# Layout
include flow/layout.mk

# Simulation
# make sim-marne_lane TEST=sweep SEED=3 runs one test; make sim runs every test of both benches.
# GRADE=1400 runs them at that grade's clk_s period, with their logs in sim/NAME_g1400.
SIM_PERIOD_NS_1200 := 0.833333
SIM_PERIOD_NS_1400 := 0.714286
BENCH_marne_lane := marne_lane_tb
BENCH_FILES_marne_lane := $(LANE_RTL) $(MODEL_PACKAGES) tb/marne_lane_bench.sv tb/marne_lane_tb.sv
TESTS_marne_lane := basic sweep ties extremes invalid spacing arm reset reset_s reset_h template mixed
BENCH_marne := marne_tb
BENCH_FILES_marne := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.v rtl/mem/*.v rtl/top/*.v)) \
    $(MEMORY_MODELS) $(MODEL_PACKAGES) tb/marne_tb_pkg.sv tb/marne_tb.sv
TESTS_marne := workload gearbox discard count spacing backpressure apb reset_core reset_apb reset_both irq_set \
    irq_set_done irq_set_reset flush_rearm reset_bank_done
SEED := 1

sim-%:
	@test -n "$(SIM_PERIOD_NS_$(GRADE))" || { echo "no clk_s period for GRADE $(GRADE)"; exit 1; }
	mkdir -p $(BUILD_ROOT)/sim/$*$(GRADE_SUFFIX)
	@for test in $(or $(TEST),$(TESTS_$*)); do \
	    log=$(BUILD_ROOT)/sim/$*$(GRADE_SUFFIX)/$$test.log; \
	    $(call simulate,$(BENCH_$*),$(BENCH_FILES_$*),+test=$$test +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS_$(GRADE))) > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^ *Time:' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "$*$(GRADE_SUFFIX) $$test: pass"; \
	    else echo "$*$(GRADE_SUFFIX) $$test: FAIL ($$log)"; failed=1; fi; \
	done; exit $${failed:-0}

sim: sim-marne_lane sim-marne

# Equivalence of the lane's placed netlist with its RTL
EQUIVALENCE_NETLIST := $(BUILD_ROOT)/marne_lane/placed.v
EQUIVALENCE_DIR := $(BUILD_ROOT)/marne_lane/equivalence

$(eval $(call content_stamp,equivalence-marne_lane,$(LANE_RTL) tools/equivalence_job.yaml tools/hooks/drop_port.tcl,$(call rtl_reference,marne_lane,OUT,,) $(call equivalence_job,DIR,marne_lane)))

$(EQUIVALENCE_DIR)/pass: $(STAMPS)/equivalence-marne_lane.sha256 $(EQUIVALENCE_NETLIST) $(BUILD_ROOT)/marne_lane/synth.done
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call rtl_reference,marne_lane,$(@D)/in/ref.v,,$(LANE_RTL)) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }
	$(drop_scan_out) $(EQUIVALENCE_NETLIST) $(@D)/in/net.v
	cp -r $(BUILD_ROOT)/marne_lane/stages $(@D)/in/stages
	$(call equivalence_job,$(@D),marne_lane)
	( $(call equivalence,$(@D)) ) > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	tail -3 $(@D)/run.log
	touch $@

equivalence: $(EQUIVALENCE_DIR)/pass

# Equivalence of the top's synthesized netlist with its RTL
# $(call prove_top,FOLDER,RTL_FILES,SYNTHESIS_FOLDER)
define prove_top
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call top_reference,$(1)/in/ref.v,$(2)) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp $(3)/synth.v $(1)/in/net.v
	cp -r $(3)/stages $(1)/in/stages
	$(call top_equivalence_job,$(1))
	( $(call equivalence,$(1)) ) > $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; exit 1; }
	tail -3 $(1)/run.log
endef

.PHONY: top-equivalence fold-proof
top-equivalence: $(BUILD_ROOT)/marne/synth.done
	$(call prove_top,$(BUILD_ROOT)/top_equivalence,$(TOP_RTL),$(BUILD_ROOT)/marne)

# Release 1.1 was release 1.0's RTL with a patch (commit 20459b7), and commit cea8a02 folded
# that patch into rtl/. Both are taken from their commits, so the proof holds on any checkout
# with the history: the folded RTL must equal the patched RTL file by file, and the top that
# the fold commit synthesizes, with its own scripts, must equal the patched RTL by proof.
FOLD_RELEASE := 20459b7
FOLD_COMMIT := cea8a02
FOLD_BUILD := $(BUILD_ROOT)/fold
# The release's top files, listed once they are extracted
FOLD_RELEASE_RTL = $$(ls $(addprefix $(FOLD_BUILD)/release/rtl/,common/*.v mem/*.v top/*.v lane/marne_lane.v))
fold-proof:
	rm -rf $(FOLD_BUILD)
	mkdir -p $(FOLD_BUILD)/release $(FOLD_BUILD)/folded
	git archive $(FOLD_RELEASE) rtl eco/rtl.patch | tar -x -C $(FOLD_BUILD)/release
	patch -p1 -d $(FOLD_BUILD)/release --no-backup-if-mismatch < $(FOLD_BUILD)/release/eco/rtl.patch
	git archive $(FOLD_COMMIT) | tar -x -C $(FOLD_BUILD)/folded
	diff -r -x '*.orig' $(FOLD_BUILD)/release/rtl $(FOLD_BUILD)/folded/rtl
	$(MAKE) --no-print-directory -C $(FOLD_BUILD)/folded BUILD_ROOT=build THREADS=$(THREADS) synth-marne \
	    > $(FOLD_BUILD)/synth.log 2>&1 || { tail -20 $(FOLD_BUILD)/synth.log; exit 1; }
	$(call prove_top,$(FOLD_BUILD)/proof,$(FOLD_RELEASE_RTL),$(FOLD_BUILD)/folded/build/marne)

$(BUILD_ROOT)/%/placed.v: $(BUILD_ROOT)/%/placed.def
	@test -f $@

# Continuous integration
# The steps run in three groups side by side, each group in order, since the later steps of a
# group read what its earlier ones built and the groups share no build files. Each step logs on
# its own with its time; the summary line counts them and any failure fails the target.
CI_GROUP_1 := ci-lock ci-function-marne_lane
CI_GROUP_2 := ci-function-marne ci-discard-tests
CI_GROUP_3 := ci-layout ci-layout-check-bad ci-early-marne_lane ci-early-marne ci-checks ci-checks-bad \
    ci-early-marne_lane_g1400 ci-early-marne_g1400
CI_STEPS := $(CI_GROUP_1) $(CI_GROUP_2) $(CI_GROUP_3)
CI_LOG := $(BUILD_ROOT)/ci

ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@$(foreach group,1 2 3,{ for step in $(CI_GROUP_$(group)); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > $(CI_LOG)/$$step.result; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; } & ) wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ "$$(cut -d' ' -f1 $(CI_LOG)/$$step.result 2>/dev/null)" = passed ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED ($(CI_LOG)/$$step.log)"; tail -25 $(CI_LOG)/$$step.log || true; \
	    fi; \
	    grep -h "^SIGNOFF " $(CI_LOG)/$$step.log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-lock:
	signoff lock

# Bench, coverage, mutants and the design check on the RTL of each level
CI_FUNCTION := lock,design,bench,coverage,mutants
ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(BUILD_ROOT)/signoff/ci-$*

# The discard runs at every seed
ci-discard-tests: discard-tests-rtl

ci-layout: $(BUILD_ROOT)/marne_lane/placed.def equivalence layout-check

ci-layout-check-bad: layout-check-bad

# Own checks that need no routed layout, and their failing cases
ci-checks: $(BUILD_ROOT)/marne_lane/placed.def
	$(MAKE) --no-print-directory check-four-state check-latency check-scan-shift-marne_lane check-cell-mix-marne_lane

ci-checks-bad:
	$(MAKE) --no-print-directory check-four-state-bad check-latency-bad check-scan-shift-bad check-scan-spares-bad check-cell-mix-bad \
	    check-cell-classes-bad check-power-groups-bad check-abstract-bad check-accumulation-window-bad

# Constraints and taps of each level before routing
ci-early-marne_lane: $(BUILD_ROOT)/marne_lane/placed.def
	signoff run signoff/marne_lane.toml --early $(BUILD_ROOT)/marne_lane/placed.def -j $(THREADS)

ci-early-marne: $(BUILD_ROOT)/marne/synth.v
	signoff run signoff/marne.toml --early $(BUILD_ROOT)/marne/synth.v -j $(THREADS)

# The same at the 1.4 GHz grade
ci-early-marne_lane_g1400: $(BUILD_ROOT)/marne_lane_g1400/placed.def
	signoff run signoff/marne_lane_g1400.toml --early $(BUILD_ROOT)/marne_lane_g1400/placed.def -j $(THREADS)

ci-early-marne_g1400: $(BUILD_ROOT)/marne_g1400/synth.v
	signoff run signoff/marne_g1400.toml --early $(BUILD_ROOT)/marne_g1400/synth.v -j $(THREADS)

# Sign-off
# Every level from its sources to GDS, the sign-off command on each, one at a
# time, then the project's own checks on the routed layouts and their failing
# cases, and the discard runs and mutants. Each runs whatever came before it; any
# failure fails the target.
# SIGNOFF_FLAGS may add --release or --record, and SIGNOFF_FLAGS_NAME to one configuration alone;
# SIGNOFF_JOBS and CHECK_JOBS set the parallel jobs.
SIGNOFF_FLAGS :=
SIGNOFF_JOBS = $(THREADS)
CHECK_JOBS := 3
# The lanes before the tops, since each top's sign-off reads its lane's, and every own check
# of each grade.
SIGNOFF_CONFIGS := $(BUILDS)
signoff: synth layout
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory handoff GRADE=$(grade);)
	status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS),signoff run signoff/$(config).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(config)) || status=1;) \
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) GRADE=$(grade) \
	    checks checks-bad check-abstract check-abstract-bad || status=1;) \
	$(MAKE) --no-print-directory -k discard-tests discard-mutants irq-set-mutants sequencer-mutants || status=1; \
	exit $$status

clean:
	rm -rf $(addprefix $(BUILD_ROOT)/,$(BUILDS) lags sim stamps)

# Proofs that the mutants which survive the benches change no output (about 9 minutes)
mutant-proofs:
	tests/cases/mutant_proofs/run.sh $(BUILD_ROOT)/mutant_proofs

# Pictures of the routed layouts for the documents
# doc/images/marne_layout.png (README) and doc/images/marne_lane_layout.png (plan) are
# generated and committed. The targets draw whatever layout is built and never start a
# layout run.
PICTURE_LOG := $(BUILD_ROOT)/pictures
PICTURE_WIDTH := 800

# $(call layout_picture,DEF,PICTURE,BLOCK_LEFS)
define layout_picture
	@for file in $(1) $(3); do test -f $$file || { echo "no $$file: the layout is not built"; exit 1; }; done
	mkdir -p $(PICTURE_LOG) $(dir $(2))
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(1) -rd blocks="$(3)" \
	    -rd picture=$(2) -rd width=$(PICTURE_WIDTH) -r flow/picture_routed.py \
	    > $(PICTURE_LOG)/$(notdir $(basename $(2))).log 2>&1 \
	    || { tail -20 $(PICTURE_LOG)/$(notdir $(basename $(2))).log; exit 1; }
	grep -h "^picture:" $(PICTURE_LOG)/$(notdir $(basename $(2))).log
endef

.PHONY: readme-picture layout-picture
readme-picture:
	$(call layout_picture,$(BUILD_ROOT)/marne/final.def,doc/images/marne_layout.png,$(BUILD_ROOT)/marne_lane/marne_lane.lef)

layout-picture: readme-picture
	$(call layout_picture,$(BUILD_ROOT)/marne_lane/final.def,doc/images/marne_lane_layout.png,)

# Own checks: four-state, scan shift, latency, cell mix, slack table, clock tree
include checks/checks.mk
# Cell classes, power groups and hold buffers of the routed levels
include checks/measure.mk
# The flow's parasitics against the sign-off's
include checks/extraction.mk
# Power and IR drop over the workload's first accumulation at each grade
include checks/power_window.mk
# The gated lane against release 1.1's lane, and the sample counter's mutants
include tests/lane_release/lane_release.mk

# Hand-off views for chip integration
include flow/handoff.mk
include checks/abstract.mk

# Discard interrupt runs and mutants
include tests/discard/discard.mk
# Mutants of IRQ_SET and the revision field, and of the sequencer's readout start and BANK_DONE
include tests/irq_set/irq_set.mk
include tests/sequencer/sequencer.mk
