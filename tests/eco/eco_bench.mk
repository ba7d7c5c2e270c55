# Bench of the metal-only ECO on patched copies of rtl/ and tb/
#
# The patched copies under build/eco come from flow/eco.mk. The new runs go at three seeds, the
# base runs that read the pclk registers at one, and the mutants of the new logic at every seed
# of the new runs.

ECO_BENCH_SOURCE = $(ECO_SOURCE)
ECO_BENCH_TESTS := irq_set irq_set_done irq_set_reset
ECO_BENCH_SEEDS := 1 11 22
ECO_BENCH_BASE_TESTS := apb reset_apb reset_both discard_clear
ECO_BENCH_BUILD := $(BUILD_ROOT)/eco_bench
ECO_BENCH_RTL = $(patsubst rtl/%,$(ECO_BENCH_SOURCE)/rtl/%,$(COMMON_RTL) $(sort $(wildcard rtl/lane/*.v rtl/mem/*.v rtl/top/*.v)))
ECO_BENCH_FILES = $(MEMORY_MODELS) \
    $(patsubst tb/%,$(ECO_BENCH_SOURCE)/tb/%,$(MODEL_PACKAGES) tb/marne_tb_pkg.sv tb/marne_tb.sv)

# $(call eco_bench_run,TEST,SEED)
define eco_bench_run
	log=$(ECO_BENCH_BUILD)/$(1)_$(2).log; \
	$(call simulate,marne_tb,+incdir+$(ECO_BENCH_SOURCE)/tb $(ECO_BENCH_RTL) $(ECO_BENCH_FILES),+test=$(1) +seed=$(2) +period_ns=0.833333) \
	    > $$log 2>&1 || true; \
	if [ "$$(grep -v '^ *Time:' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "eco $(1) seed $(2): pass"; \
	else echo "eco $(1) seed $(2): FAIL ($$log)"; exit 1; fi
endef

.PHONY: eco-bench eco-bench-mutants
eco-bench: $(ECO_BENCH_SOURCE)/applied
	mkdir -p $(ECO_BENCH_BUILD)
	status=0; \
	for test in $(ECO_BENCH_TESTS); do for seed in $(ECO_BENCH_SEEDS); do \
	    ( $(call eco_bench_run,$${test},$${seed}) ) || status=1; done; done; \
	for test in $(ECO_BENCH_BASE_TESTS); do ( $(call eco_bench_run,$${test},1) ) || status=1; done; \
	exit $$status

# Each mutant of the IRQ_SET and revision lines is caught at every seed
eco-bench-mutants: $(ECO_BENCH_SOURCE)/applied
	SIMULATE="$(SIMULATE)" TESTS="$(ECO_BENCH_TESTS) apb" SEEDS="$(ECO_BENCH_SEEDS)" JOBS=$(THREADS) \
	    tests/discard/mutants.sh $(ECO_BENCH_SOURCE)/rtl $(ECO_BENCH_SOURCE)/tb tests/eco/mutants.tsv \
	    $(BUILD_ROOT)/eco_bench_mutants
