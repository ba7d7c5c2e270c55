# Mutants of the readout start and of the BANK_DONE request, each caught at every seed

SEQUENCER_TESTS := flush_rearm reset_bank_done count reset_core
SEQUENCER_SEEDS := 1 11 22

.PHONY: sequencer-mutants
sequencer-mutants:
	SIMULATE="$(SIMULATE)" TESTS="$(SEQUENCER_TESTS)" SEEDS="$(SEQUENCER_SEEDS)" JOBS=$(THREADS) \
	    tests/discard/mutants.sh rtl tb tests/sequencer/mutants.tsv $(BUILD_ROOT)/sequencer_mutants
