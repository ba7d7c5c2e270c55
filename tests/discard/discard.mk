# Directed runs and mutants of the discard interrupt
#
# The five discard runs at three seeds on the RTL, and at seed 1 on the routed top's netlist with
# the lanes as their RTL, as the sign-off simulates a top, and with cell models from the Liberty
# of every flavour; apb and discard of the bench's own runs go with them. Any failed run fails
# the target.

DISCARD_TESTS := discard_irq discard_clear discard_rate discard_reset discard_scan
DISCARD_SEEDS := 1 11 22
DISCARD_BUILD := $(BUILD_ROOT)/discard
DISCARD_BENCH_FILES = $(MEMORY_MODELS) $(MODEL_PACKAGES) tb/marne_tb_pkg.sv tb/marne_tb.sv
DISCARD_RTL_FILES = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.v rtl/mem/*.v rtl/top/*.v))
DISCARD_GATE_FILES = $(CELL_MODELS_FILE) $(TOP_BUILD)/final.v $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.v))

# $(call discard_run,NAME,FILES,TEST,SEED)
# The netlist starts from a random two-state value of its registers, the RTL from the unknown.
discard_simulate = $(if $(filter gates,$(1)),$(call simulate_random,marne_tb,$(2),$(3),marne),$(call simulate,marne_tb,$(2),$(3)))
define discard_run
	log=$(DISCARD_BUILD)/$(1)_$(3)_$(4).log; \
	$(call discard_simulate,$(1),+incdir+tb $(2) $(DISCARD_BENCH_FILES),+test=$(3) +seed=$(4) +period_ns=0.833333) > $$log 2>&1 || true; \
	if [ "$$(grep -v '^ *Time:' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "$(1) $(3) seed $(4): pass"; \
	else echo "$(1) $(3) seed $(4): FAIL ($$log)"; exit 1; fi
endef

.PHONY: discard-tests discard-tests-rtl discard-tests-gates discard-mutants
discard-tests: discard-tests-rtl discard-tests-gates

discard-tests-rtl:
	mkdir -p $(DISCARD_BUILD)
	status=0; for test in $(DISCARD_TESTS); do for seed in $(DISCARD_SEEDS); do \
	    ( $(call discard_run,rtl,$(DISCARD_RTL_FILES),$${test},$${seed}) ) || status=1; done; done; exit $$status

discard-tests-gates: $(TOP_BUILD)/final.v $(CELL_MODELS_FILE)
	mkdir -p $(DISCARD_BUILD)
	status=0; for test in $(DISCARD_TESTS) apb discard; do \
	    ( $(call discard_run,gates,$(DISCARD_GATE_FILES),$${test},1) ) || status=1; done; exit $$status

# Each mutant of the discard logic is caught at every seed
discard-mutants:
	SIMULATE="$(SIMULATE)" tests/discard/mutants.sh rtl tb tests/discard/mutants.tsv $(BUILD_ROOT)/discard_mutants
