# Release 1.1: the discard interrupt as a functional ECO on the routed release 1.0 top
#
# The patches in eco/ are applied to copies of rtl/ and tb/ under build/eco. The patched RTL is
# synthesized, compared with the 1.0 netlist to find the registers whose next state changed, and
# the cones of those and of the added registers are brought into the routed 1.0 database, which
# is then placed, repaired and routed incrementally into build/marne_eco.

ECO_SOURCE := $(BUILD_ROOT)/eco
ECO_BUILD := $(BUILD_ROOT)/marne_eco
ECO_START := $(BUILD_ROOT)/marne
ECO_PATCHES := eco/rtl.patch eco/tb.patch
TB_FILES := $(sort $(wildcard tb/*.sv tb/model/*.sv))
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))
ECO_CHECK_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(CHECK_RTL))
LAYOUT_COMMON_ECO = $(call flow_stamp,flow/setup.tcl flow/layout.mk flow/marne.tcl)

# Patched copies
$(eval $(call content_stamp,eco-sources,$(sort $(wildcard rtl/*/*.v)) $(TB_FILES) $(ECO_PATCHES),))

$(ECO_SOURCE)/applied: $(STAMPS)/eco-sources.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -p1 -d $(@D) --no-backup-if-mismatch < eco/rtl.patch > $(@D)/patch.log
	patch -p1 -d $(@D) --no-backup-if-mismatch < eco/tb.patch >> $(@D)/patch.log
	! grep -n -i -e 'fail' -e 'reject' -e 'fuzz' $(@D)/patch.log
	touch $@

.PHONY: eco-sources eco eco-layout
eco-sources: $(ECO_SOURCE)/applied

# Synthesis of the patched RTL, with the 1.0 top's script and constraints
$(eval $(call content_stamp,synth-marne_eco,$(sort $(wildcard rtl/*/*.v)) eco/rtl.patch constraints/marne.sdc tools/synth_marne.tcl tools/synth_setup.tcl,$(LIBERTY_SS) $(MACROS_marne)))

$(ECO_BUILD)/synth.done: $(STAMPS)/synth-marne_eco.sha256 $(ECO_SOURCE)/applied
	mkdir -p $(@D)/next
	LAGS= LIBERTY_MACROS="$(MACROS_marne)" LANE_LIBERTY= \
	    $(call synthesize,marne,$(@D)/next,$(ECO_TOP_RTL)) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	mv -f $(@D)/next/synth.v $(@D)/synth.v.new
	$(call keep_if_same,$(@D)/synth.v)
	rm -rf $(@D)/stages
	mv -f $(@D)/next/stages $(@D)/stages
	mv -f $(@D)/next/* $(@D)/
	rmdir $(@D)/next
	grep -h "\[FLOW-040\]" $(@D)/synth.log
	touch $@

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.done
	@:

# Registers whose next state changed
# Each added register is cut out of the new netlist and driven from an input of its own, which
# the 1.0 netlist gets too, so that the rest pairs register by register.
ECO_COMPARE := $(ECO_BUILD)/compare
ECO_PATCH_LIBERTY = $(LIBERTY_SS)

$(ECO_BUILD)/changed.txt: $(ECO_BUILD)/synth.v $(ECO_START)/synth.v $(call flow_stamp,flow/eco_patch.py)
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)/in
	$(PYTHON) flow/eco_patch.py cut --old $(ECO_START)/synth.v --new $(ECO_BUILD)/synth.v \
	    --liberty $(ECO_PATCH_LIBERTY) --block-rtl rtl/lane/marne_lane.v --output-dir $(ECO_COMPARE)/in
	$(call eco_compare_job,$(ECO_COMPARE))
	( $(call eco_compare,$(ECO_COMPARE)) ) > $(ECO_COMPARE)/run.log 2>&1 || test $$? -eq 1 \
	    || { tail -20 $(ECO_COMPARE)/run.log; exit 1; }
	$(call eco_changed_points,$(ECO_COMPARE),$@.new)
	mv -f $@.new $@
	cat $@

$(ECO_BUILD)/eco_patch.tcl: $(ECO_BUILD)/changed.txt $(call flow_stamp,flow/eco_patch.py)
	$(PYTHON) flow/eco_patch.py patch --old $(ECO_START)/synth.v --new $(ECO_BUILD)/synth.v \
	    --liberty $(ECO_PATCH_LIBERTY) --changed $< --output $@.new --report $(ECO_BUILD)/eco_patch.rpt
	mv -f $@.new $@

# Parasitics of the start layout, as the sign-off extracts them
$(ECO_BUILD)/start/marne_SS.spef: $(ECO_START)/final.def $(call flow_stamp,flow/handoff_spef.tcl)
	mkdir -p $(@D)
	LEVEL=marne DEF=$(ECO_START)/final.def BLOCK_LEF="$(BUILD_ROOT)/marne_lane/marne_lane.lef" CORNERS=SS \
	    OUTPUT_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/handoff_spef.tcl > $(@D)/spef.log 2>&1 \
	    || { tail -20 $(@D)/spef.log; exit 1; }

# $(call eco_stage,SCRIPT,ENVIRONMENT)
define eco_stage
	mkdir -p $(ECO_BUILD)
	LEVEL=marne BUILD=$(ECO_BUILD) LANE_BUILD=$(BUILD_ROOT)/marne_lane PLATFORM_DIR=$(PLATFORM_DIR) \
	    THREADS=$(LAYOUT_THREADS) SIGNOFF_MODE=func SDC=constraints/marne.sdc PYTHON=$(PYTHON) $(2) \
	    $(PNR) flow/$(1).tcl > $(ECO_BUILD)/$(1).log 2>&1 || { tail -40 $(ECO_BUILD)/$(1).log; exit 1; }
endef

# Placement and repair of the patch, every start cell held in place
$(ECO_BUILD)/eco_repaired.odb: $(ECO_BUILD)/eco_patch.tcl $(ECO_START)/final.odb $(ECO_START)/scan_chains.rpt \
        $(ECO_BUILD)/start/marne_SS.spef $(call flow_stamp,flow/eco_place.tcl flow/eco_spef.py) $(LAYOUT_COMMON_ECO)
	$(call eco_stage,eco_place,START_DB=$(ECO_START)/final.odb START_SPEF=$(ECO_BUILD)/start/marne_SS.spef \
	    START_CHAINS=$(ECO_START)/scan_chains.rpt PATCH=$(ECO_BUILD)/eco_patch.tcl)

# Incremental route, fill and extraction
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: $(ECO_BUILD)/eco_repaired.odb \
        $(call flow_stamp,flow/eco_route.tcl) $(LAYOUT_COMMON_ECO)
	$(call eco_stage,eco_route,)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(call flow_stamp,flow/gds.py) $(call gds_blocks,$(ECO_START))
	cd $(CURDIR) && $(KLAYOUT) -zz -r flow/gds.py -rd design=marne -rd def=$(ECO_BUILD)/final.def \
	    -rd platform=$(PLATFORM_DIR) -rd cells="$(CELL_GDS)" -rd blocks="$(call gds_blocks,$(ECO_START))" \
	    -rd output=$@ > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

.PRECIOUS: $(ECO_BUILD)/eco_repaired.odb $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v \
    $(ECO_BUILD)/final.spef
eco-layout: $(ECO_BUILD)/final.gds
eco: eco-layout

# Directed runs of the discard interrupt
# The five runs at three seeds on the patched RTL, and at seed 1 on the routed ECO netlist with
# the lanes as their RTL, as the sign-off simulates a top, and with cell models from the Liberty
# of every flavour; apb and discard of the 1.0 runs go with them. Any failed run fails the target.
ECO_TESTS := discard_irq discard_clear discard_rate discard_reset discard_scan
ECO_SEEDS := 1 11 22
ECO_TEST_BUILD := $(BUILD_ROOT)/eco_tests
ECO_BENCH_FILES = $(MEMORY_MODELS) $(patsubst tb/%,$(ECO_SOURCE)/tb/%,$(MODEL_PACKAGES) tb/marne_tb_pkg.sv tb/marne_tb.sv)
ECO_RTL_FILES = $(ECO_TOP_RTL) $(filter-out %/marne_lane.v,$(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(sort $(wildcard rtl/lane/*.v))))
ECO_GATE_FILES = $(CELL_MODELS_FILE) $(ECO_BUILD)/final.v $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(COMMON_RTL) $(sort $(wildcard rtl/lane/*.v)))

# $(call eco_run,NAME,FILES,TEST,SEED)
# The netlist starts from a random two-state value of its registers, the RTL from the unknown.
eco_simulate = $(if $(filter gates,$(1)),$(call simulate_random,marne_tb,$(2),$(3),marne),$(call simulate,marne_tb,$(2),$(3)))
define eco_run
	log=$(ECO_TEST_BUILD)/$(1)_$(3)_$(4).log; \
	$(call eco_simulate,$(1),+incdir+$(ECO_SOURCE)/tb $(2) $(ECO_BENCH_FILES),+test=$(3) +seed=$(4) +period_ns=0.833333) > $$log 2>&1 || true; \
	if [ "$$(grep -v '^ *Time:' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "$(1) $(3) seed $(4): pass"; \
	else echo "$(1) $(3) seed $(4): FAIL ($$log)"; exit 1; fi
endef

.PHONY: eco-tests eco-tests-rtl eco-tests-gates eco-mutants eco-checks
eco-tests: eco-tests-rtl eco-tests-gates

eco-tests-rtl: $(ECO_SOURCE)/applied
	mkdir -p $(ECO_TEST_BUILD)
	status=0; for test in $(ECO_TESTS); do for seed in $(ECO_SEEDS); do \
	    ( $(call eco_run,rtl,$(ECO_RTL_FILES),$${test},$${seed}) ) || status=1; done; done; exit $$status

eco-tests-gates: $(ECO_SOURCE)/applied $(ECO_BUILD)/final.v $(CELL_MODELS_FILE)
	mkdir -p $(ECO_TEST_BUILD)
	status=0; for test in $(ECO_TESTS) apb discard; do \
	    ( $(call eco_run,gates,$(ECO_GATE_FILES),$${test},1) ) || status=1; done; exit $$status

# Mutants of the new logic, each caught at every seed
eco-mutants: $(ECO_SOURCE)/applied
	SIMULATE="$(SIMULATE)" eco/mutants.sh $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb eco/mutants.tsv $(BUILD_ROOT)/eco_mutants

# Own checks on the ECO top
# The checks of the release 1.0 top, run again on the ECO's database, RTL and hand-off views.
ECO_CHECKS := check-four-state check-scan-shift-marne check-latency check-cell-mix-marne check-slack-table \
    check-clock-tree-marne check-lane-boundary check-handoff-models
eco-checks:
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(ECO_CHECKS) TOP_BUILD=$(ECO_BUILD) \
	    CHECKS_BUILD=$(BUILD_ROOT)/checks_eco CHECK_RTL="$(ECO_CHECK_RTL)"

# doc/slack_table.rst from the release 1.1 top, the layout that chip integration receives
.PHONY: eco-slack-table-doc
eco-slack-table-doc:
	$(MAKE) --no-print-directory slack-table-doc TOP_BUILD=$(ECO_BUILD) CHECKS_BUILD=$(BUILD_ROOT)/checks_eco \
	    CHECK_RTL="$(ECO_CHECK_RTL)"
