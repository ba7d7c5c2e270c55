# Mutants of IRQ_SET and the revision field, each caught at every seed

IRQ_SET_TESTS := irq_set irq_set_done irq_set_reset apb
IRQ_SET_SEEDS := 1 11 22

.PHONY: irq-set-mutants
irq-set-mutants:
	SIMULATE="$(SIMULATE)" TESTS="$(IRQ_SET_TESTS)" SEEDS="$(IRQ_SET_SEEDS)" JOBS=$(THREADS) \
	    tests/discard/mutants.sh rtl tb tests/irq_set/mutants.tsv $(BUILD_ROOT)/irq_set_mutants
