# Power and IR drop over the workload's first accumulation, and leakage at SS

POWER_WINDOW_BUILD := $(BUILD_ROOT)/power_window

.PHONY: power-window power-window-marne_lane power-window-marne check-lane-window-power check-lane-window-power-bad

power-window: power-window-marne check-lane-window-power-bad

# $(call power_window,CONFIG,CORNER,CHECKS)
# Each run is the sign-off's own power check, with its window and corner from the configuration,
# in a folder of its own. IR drop is judged at TT only, the corner that the sign-off's drop is
# taken at, so the SS runs give power and leakage alone.
define power_window
	mkdir -p $(POWER_WINDOW_BUILD)
	signoff run signoff/$(1).toml --only $(3) -D corner=$(2) -j $(THREADS) -v --out $(POWER_WINDOW_BUILD)/$(1)_$(2) \
	    > $(POWER_WINDOW_BUILD)/$(1)_$(2).log 2>&1 || { tail -20 $(POWER_WINDOW_BUILD)/$(1)_$(2).log; exit 1; }
	grep -h -e "^figures:" -e "^SIGNOFF" $(POWER_WINDOW_BUILD)/$(1)_$(2).log
endef

# Lane 0 in the top's workload, every lane as the routed netlist
power-window-marne_lane:
	$(call power_window,marne_lane_accumulation,TT,power$(comma)ir)
	$(call power_window,marne_lane_accumulation,SS,power)

# The top counts each lane with macro_mw.marne_lane, which must be the lane's window power at TT.
# The lanes' Liberty has no leakage, so the top's leakage at SS leaves the lanes out.
power-window-marne: check-lane-window-power
	$(call power_window,marne_accumulation,TT,power$(comma)ir)
	$(call power_window,marne_accumulation,SS,power)

LANE_WINDOW_REPORT := $(POWER_WINDOW_BUILD)/marne_lane_accumulation_TT/report.json

# $(call lane_window_power,REPORT)
lane_window_power = $(PYTHON) -c 'import json, sys, tomllib; \
    stated = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]["marne_lane"]; \
    measured = json.load(open(sys.argv[2]))["figures"]["power_mw"]; \
    verdict = "PASS" if abs(stated - measured) <= 0.01 * measured else "FAIL"; \
    print(f"CHECK {verdict}: the top states {stated} mW for each lane, the lane run gives {measured:.4g} mW"); \
    sys.exit(verdict != "PASS")' signoff/marne_accumulation.toml $(1)

check-lane-window-power: power-window-marne_lane
	$(call lane_window_power,$(LANE_WINDOW_REPORT))

# The lane's SS figure is not the TT figure that the top states.
check-lane-window-power-bad: power-window-marne_lane
	$(call must_fail,$(call lane_window_power,$(POWER_WINDOW_BUILD)/marne_lane_accumulation_SS/report.json),$(POWER_WINDOW_BUILD)/lane_power_bad.log,CHECK FAIL: the top states)
