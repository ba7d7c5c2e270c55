# The release 1.2 lane against release 1.1's lane RTL, from reset

# Release 1.1's RTL is taken from its commit, and the candidate is the lane's synthesized
# netlist, which the equivalence with its own RTL covers. Registers are free, because release
# 1.2's sample register stands still behind its gate where release 1.1's shifts zeros. Only a
# proof passes: an undecided run fails as a difference does.
LANE_RELEASE := 20459b7
LANE_RELEASE_BUILD := $(BUILD_ROOT)/lane_release
LANE_RELEASE_SYNTH := $(BUILD_ROOT)/marne_lane/synth.done
LANE_RELEASE_NETLIST := $(BUILD_ROOT)/marne_lane/synth.v
LANE_RELEASE_STAGES := $(BUILD_ROOT)/marne_lane/stages
LANE_RELEASE_WALL_S := 1800
LANE_RELEASE_BAD := tests/cases/lane_release_bad/release.patch

# $(call lane_release_job,FOLDER) writes FOLDER/job.yaml from the template.
lane_release_job = sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(LIBERTY_SS))|' \
    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(LANE_RELEASE_WALL_S)|' \
    tools/lane_release_job.yaml > $(1)/job.yaml

# $(call lane_release_inputs,FOLDER,PATCH) lays out the job with release 1.1's RTL, changed by
# PATCH where one is given.
define lane_release_inputs
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/release
	git archive $(LANE_RELEASE) rtl/common rtl/lane | tar -x -C $(1)/release
	$(if $(2),patch -p1 -d $(1)/release --no-backup-if-mismatch < $(2))
	$(call rtl_reference,marne_lane,$(1)/in/release.v,,$$(ls $(1)/release/rtl/common/*.v $(1)/release/rtl/lane/*.v)) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(drop_scan_out) $(LANE_RELEASE_NETLIST) $(1)/in/net.v
	cp -r $(LANE_RELEASE_STAGES) $(1)/in/stages
	$(call lane_release_job,$(1))
endef

.PHONY: lane-release-proof lane-release-proof-bad

lane-release-proof: $(LANE_RELEASE_SYNTH)
	$(call lane_release_inputs,$(LANE_RELEASE_BUILD)/proof,)
	( $(call equivalence,$(LANE_RELEASE_BUILD)/proof) ) > $(LANE_RELEASE_BUILD)/proof/run.log 2>&1 \
	    || { tail -5 $(LANE_RELEASE_BUILD)/proof/run.log; echo "lane against release 1.1: not proved"; exit 1; }
	tail -3 $(LANE_RELEASE_BUILD)/proof/run.log
	echo "lane against release 1.1: proved"

# Release 1.1 with one line changed must give a difference, not merely no proof.
lane-release-proof-bad: $(LANE_RELEASE_SYNTH)
	$(call lane_release_inputs,$(LANE_RELEASE_BUILD)/bad,$(LANE_RELEASE_BAD))
	status=0; ( $(call equivalence,$(LANE_RELEASE_BUILD)/bad) ) > $(LANE_RELEASE_BUILD)/bad/run.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "changed release 1.1: difference found, as expected"; \
	else tail -5 $(LANE_RELEASE_BUILD)/bad/run.log; echo "changed release 1.1: exit $$status, expected a difference"; exit 1; fi

# $(call run_proofs,SBY_FOLDER,SBY,TASKS,OUTPUT) runs each task:wanted pair of SBY from its
# folder into OUTPUT, and fails when a task ends otherwise.
define run_proofs
	cd $(1) && for job in $(3); do \
	    task=$${job%%:*}; wanted=$${job##*:}; \
	    sby -f -d $(4)/$$task $(2) $$task > $(4)/$$task.log 2>&1 || true; \
	    status=$$(cut -d' ' -f1 $(4)/$$task/status 2>/dev/null || echo MISSING); \
	    if [ "$$status" = "$$wanted" ]; then echo "$$task: $$status as expected"; \
	    else echo "$$task: $$status, expected $$wanted ($(4)/$$task.log)"; failed=1; fi; \
	done; exit $${failed:-0}
endef

# The correlators of both releases by model checking, with the lag units cut out, at the lane's
# LAGS and at the odd sample counts that LAGS 14, 18 and 22 give. The changed release 1.1 must fail.
LANE_RELEASE_PROOF_DIR := $(LANE_RELEASE_BUILD)/correlator
LANE_RELEASE_PROOF_FILES := $(addprefix tests/lane_release/,proof_correlator.sv icg_model.v lag_unit_cut.v correlator.sby) \
    rtl/common/marne_clock_gate.v rtl/lane/marne_lane_correlator.v
LANE_RELEASE_PROOF_TASKS := lags24:PASS lags22:PASS lags18:PASS lags14:PASS bad:FAIL

# $(call rename_correlator,INPUT,NAME,OUTPUT)
rename_correlator = sed -E 's/^module marne_lane_correlator( |$$)/module $(2)\1/' $(1) > $(3)

.PHONY: lane-release-correlator sample-counter-proofs
lane-release-correlator:
	rm -rf $(LANE_RELEASE_PROOF_DIR)
	mkdir -p $(LANE_RELEASE_PROOF_DIR)/release
	git archive $(LANE_RELEASE) rtl/lane/marne_lane_correlator.v | tar -x -C $(LANE_RELEASE_PROOF_DIR)/release
	$(call rename_correlator,$(LANE_RELEASE_PROOF_DIR)/release/rtl/lane/marne_lane_correlator.v,marne_lane_correlator_release,$(LANE_RELEASE_PROOF_DIR)/release_correlator.v)
	patch -p1 -d $(LANE_RELEASE_PROOF_DIR)/release --no-backup-if-mismatch < $(LANE_RELEASE_BAD)
	$(call rename_correlator,$(LANE_RELEASE_PROOF_DIR)/release/rtl/lane/marne_lane_correlator.v,marne_lane_correlator_bad,$(LANE_RELEASE_PROOF_DIR)/release_correlator_bad.v)
	cp $(LANE_RELEASE_PROOF_FILES) $(LANE_RELEASE_PROOF_DIR)
	$(call run_proofs,$(LANE_RELEASE_PROOF_DIR),correlator.sby,$(LANE_RELEASE_PROOF_TASKS),$(abspath $(LANE_RELEASE_PROOF_DIR)))

# The sample count's surviving mutants of the sign-off's draws at seeds 2 and 3, and every
# single-bit change of its load value, each against release 1.2's correlator in the same proof.
# A count that loads 6 for 38 must fail.
COUNTER_PROOF_DIR := $(LANE_RELEASE_BUILD)/counter
COUNTER_PROOF_TASKS := seed2_m99:PASS seed3_m16:PASS seed3_m22:PASS \
    load39:PASS load36:PASS load34:PASS load46:PASS load54:PASS load6:FAIL

sample-counter-proofs:
	rm -rf $(COUNTER_PROOF_DIR)
	mkdir -p $(COUNTER_PROOF_DIR)
	$(call run_proofs,tests/lane_release,counter_mutants.sby,$(COUNTER_PROOF_TASKS),$(abspath $(COUNTER_PROOF_DIR)))

# Release 1.1's lane RTL with every module renamed, so that both releases elaborate together.
# $(call renamed_release,FOLDER,PATCH,OUTPUT)
define renamed_release
	rm -rf $(1)/release_rtl
	mkdir -p $(1)/release_rtl
	git archive $(LANE_RELEASE) rtl/common rtl/lane | tar -x -C $(1)/release_rtl
	$(if $(2),patch -p1 -d $(1)/release_rtl --no-backup-if-mismatch < $(2))
	cat $(1)/release_rtl/rtl/common/*.v $(1)/release_rtl/rtl/lane/*.v | sed -E 's/\bmarne_([a-z_]+)/marne_\1_release/g' > $(3)
endef

# The sample lemma by k-induction on both releases' correlators alone, at LAGS 24 and 14.
# The changed release 1.1 must fail.
LANE_LEMMA_DIR := $(LANE_RELEASE_BUILD)/lemma
LANE_LEMMA_TASKS := lags24:PASS lags14:PASS bad:FAIL

.PHONY: lane-release-invariant lane-release-assumed
lane-release-invariant:
	rm -rf $(LANE_LEMMA_DIR)
	mkdir -p $(LANE_LEMMA_DIR)
	$(call renamed_release,$(LANE_LEMMA_DIR),,$(LANE_LEMMA_DIR)/release.v)
	$(call renamed_release,$(LANE_LEMMA_DIR),$(LANE_RELEASE_BAD),$(LANE_LEMMA_DIR)/release_bad.v)
	cp tests/lane_release/sample_lemma.sv tests/lane_release/icg_model.v tests/lane_release/lemma.sby \
	    rtl/common/marne_clock_gate.v rtl/lane/marne_lane_lag_unit.v rtl/lane/marne_lane_correlator.v $(LANE_LEMMA_DIR)
	$(call run_proofs,$(LANE_LEMMA_DIR),lemma.sby,$(LANE_LEMMA_TASKS),$(abspath $(LANE_LEMMA_DIR)))

# Both whole lanes at RTL from reset, with the lemma assumed, so it runs after the lemma's
# own proof. The lemma assumed of the changed release 1.1 leaves only an all-zero window, so
# its failing case is the lemma's, and the task asserted asserts the lemma in the lane as well.
LANE_MITER_DIR := $(LANE_RELEASE_BUILD)/lane
LANE_MITER_TASKS := assumed:PASS

lane-release-assumed: lane-release-invariant
	rm -rf $(LANE_MITER_DIR)
	mkdir -p $(LANE_MITER_DIR)
	$(call renamed_release,$(LANE_MITER_DIR),,$(LANE_MITER_DIR)/release.v)
	cat rtl/common/marne_clock_gate.v rtl/lane/*.v > $(LANE_MITER_DIR)/lane.v
	cp tests/lane_release/lane_miter.sv tests/lane_release/icg_model.v tests/lane_release/lane_miter.sby $(LANE_MITER_DIR)
	$(call run_proofs,$(LANE_MITER_DIR),lane_miter.sby,$(LANE_MITER_TASKS),$(abspath $(LANE_MITER_DIR)))
