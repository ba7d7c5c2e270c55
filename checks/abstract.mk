# The top's abstract against release 1.1's
# Chip integration placed release 1.1's abstract, so a later layout must give the same file.
# The sum is that of handoff/marne.lef as committed in release 1.1 (commit 20459b7); the
# check reads the built abstract, since make handoff-commit overwrites the committed one.
RELEASE_LEF_SHA256 := 72acdd42e659d6276ef326fcab595347379ceb64b80590cf87d0bfee9f3b1b61
ABSTRACT_BUILD := $(BUILD_ROOT)/checks/abstract

same_abstract = sh checks/same_abstract.sh $(1) $(RELEASE_LEF_SHA256)

.PHONY: check-abstract check-abstract-bad
check-abstract:
	$(call same_abstract,$(HANDOFF_DIR)/marne.lef)

# One pin of the release abstract moved by one grid step fails, and so does a missing file.
check-abstract-bad:
	mkdir -p $(ABSTRACT_BUILD)
	awk '!done && /^ *RECT / { $$2 = $$2 + 0.001; done = 1 } { print }' handoff/marne.lef > $(ABSTRACT_BUILD)/moved_pin.lef
	$(call must_fail,$(call same_abstract,$(ABSTRACT_BUILD)/moved_pin.lef),$(ABSTRACT_BUILD)/moved_pin.log,differs from release 1.1)
	$(call must_fail,$(call same_abstract,$(ABSTRACT_BUILD)/absent.lef),$(ABSTRACT_BUILD)/absent.log,no abstract)
