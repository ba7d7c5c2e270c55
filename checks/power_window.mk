# Power and IR drop over the workload's first accumulation, and leakage at SS

POWER_WINDOW_BUILD := $(BUILD_ROOT)/power_window
ACCUMULATION_TOP := marne$(GRADE_SUFFIX)_accumulation
ACCUMULATION_LANE := marne_lane$(GRADE_SUFFIX)_accumulation
ACCUMULATION_WINDOW := signoff/$(ACCUMULATION_TOP)_window.toml
WORKLOAD_PERIOD_NS_1200 := 0.833333
WORKLOAD_PERIOD_NS_1400 := 0.714286
WORKLOAD_LOG := $(POWER_WINDOW_BUILD)/workload$(GRADE_SUFFIX).log

.PHONY: power-window power-window-lane power-window-top check-lane-window-power check-lane-window-power-bad \
    accumulation-window check-accumulation-window-bad

power-window: power-window-top check-lane-window-power-bad

# Window of the grade
# The bench prints the first trigger of each bank and the start of its readout. The window is
# bank 0's, from the workload on the RTL at the grade's clk_s period; the routed netlists run
# the same cycles.
accumulation-window:
	mkdir -p $(POWER_WINDOW_BUILD)
	$(call simulate,$(BENCH_marne),$(BENCH_FILES_marne),+test=workload +seed=1 +period_ns=$(WORKLOAD_PERIOD_NS_$(GRADE))) \
	    > $(WORKLOAD_LOG) 2>&1 || true
	$(PYTHON) checks/accumulation_window.py $(WORKLOAD_LOG) $(WORKLOAD_PERIOD_NS_$(GRADE)) $(ACCUMULATION_WINDOW)

# One log has no readout after the first trigger, the other a start line in another format.
check-accumulation-window-bad:
	mkdir -p $(POWER_WINDOW_BUILD)
	$(call must_fail,$(PYTHON) checks/accumulation_window.py tests/cases/accumulation_window_bad/no_end.log 0.833333 $(POWER_WINDOW_BUILD)/no_end.toml,$(POWER_WINDOW_BUILD)/no_end.log,no ACCUMULATION END line)
	$(call must_fail,$(PYTHON) checks/accumulation_window.py tests/cases/accumulation_window_bad/unparsed.log 0.833333 $(POWER_WINDOW_BUILD)/unparsed.toml,$(POWER_WINDOW_BUILD)/unparsed.log,unparsed line)

# $(call power_window,CONFIG,CORNER,CHECKS)
# Each run is the sign-off's own power check, with its window and corner from the configuration,
# in a folder of its own under build/signoff. IR drop is judged at TT only, the corner that the sign-off's drop is
# taken at, so the SS runs give power and leakage alone.
define power_window
	mkdir -p $(POWER_WINDOW_BUILD)
	signoff run signoff/$(1).toml --only $(3) -D corner=$(2) -j $(THREADS) -v --out $(BUILD_ROOT)/signoff/$(1)_$(2) \
	    > $(POWER_WINDOW_BUILD)/$(1)_$(2).log 2>&1 || { tail -20 $(POWER_WINDOW_BUILD)/$(1)_$(2).log; exit 1; }
	grep -h -e "^figures:" -e "^SIGNOFF" $(POWER_WINDOW_BUILD)/$(1)_$(2).log
endef

# Lane 0 in the top's workload, every lane as the routed netlist
power-window-lane:
	$(call power_window,$(ACCUMULATION_LANE),TT,power$(comma)ir)
	$(call power_window,$(ACCUMULATION_LANE),SS,power)

# The top counts each lane with macro_mw.marne_lane, which must be the lane's window power at TT.
# The lanes' Liberty has no leakage, so the top's leakage at SS leaves the lanes out.
power-window-top: check-lane-window-power
	$(call power_window,$(ACCUMULATION_TOP),TT,power$(comma)ir)
	$(call power_window,$(ACCUMULATION_TOP),SS,power)

LANE_WINDOW_REPORT := $(BUILD_ROOT)/signoff/$(ACCUMULATION_LANE)_TT/report.json

# $(call lane_window_power,REPORT)
lane_window_power = $(PYTHON) -c 'import json, sys, tomllib; \
    stated = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]["marne_lane"]; \
    measured = json.load(open(sys.argv[2]))["figures"]["power_mw"]; \
    verdict = "PASS" if abs(stated - measured) <= 0.01 * measured else "FAIL"; \
    print(f"CHECK {verdict}: the top states {stated} mW for each lane, the lane run gives {measured:.4g} mW"); \
    sys.exit(verdict != "PASS")' signoff/$(ACCUMULATION_TOP).toml $(1)

check-lane-window-power: power-window-lane
	$(call lane_window_power,$(LANE_WINDOW_REPORT))

# The lane's SS figure is not the TT figure that the top states.
check-lane-window-power-bad: power-window-lane
	$(call must_fail,$(call lane_window_power,$(BUILD_ROOT)/signoff/$(ACCUMULATION_LANE)_SS/report.json),$(POWER_WINDOW_BUILD)/lane_power_bad.log,CHECK FAIL: the top states)
