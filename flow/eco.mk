# Metal-only ECO on each grade's routed base: IRQ_SET and metal revision 1
#
# The base's RTL and scripts stay as they are, so make rebuilds the base first. The patches in
# eco/ are applied to copies of rtl/ and tb/ under build/eco, whose synthesis is the reference
# of the ECO's equivalence. The layout takes only the base's routed database and eco/irq_set.tcl.

PYTHON ?= python3
ECO_SOURCE := $(BUILD_ROOT)/eco
ECO_BASES := marne marne_g1400
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_TB_FILES := $(sort $(wildcard tb/*.sv tb/model/*.sv))
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))

# Patched copies
$(eval $(call content_stamp,eco-sources,$(sort $(wildcard rtl/*/*.v)) $(ECO_TB_FILES) $(ECO_PATCHES),))

$(ECO_SOURCE)/applied: $(STAMPS)/eco-sources.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -p1 -d $(@D) --no-backup-if-mismatch < eco/rtl.patch > $(@D)/patch.log
	patch -p1 -d $(@D) --no-backup-if-mismatch < eco/tb.patch >> $(@D)/patch.log
	! grep -n -i -e 'fail' -e 'reject' -e 'fuzz' $(@D)/patch.log
	touch $@

# Synthesis of the patched RTL, the reference of each grade's ECO netlist
$(foreach base,$(ECO_BASES),$(eval $(call content_stamp,synth-$(base)_eco,$(SYNTH_INPUTS_marne) $(ECO_PATCHES),$(call synthesize,marne,FOLDER,patched) $(LIBERTY_SS) $(MACROS_marne) grade $(call grade_of,$(base)))))

$(BUILD_ROOT)/%_eco/synth.done: $(STAMPS)/synth-%_eco.sha256 $(ECO_SOURCE)/applied
	mkdir -p $(@D)/next
	MARNE_GRADE=$(call grade_of,$*) LAGS= LIBERTY_MACROS="$(MACROS_marne)" LANE_LIBERTY="$(LANE_LIBERTY)" \
	    $(call synthesize,marne,$(@D)/next,$(ECO_TOP_RTL)) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	mv -f $(@D)/next/synth.v $(@D)/synth.v.new
	$(call keep_if_same,$(@D)/synth.v)
	rm -rf $(@D)/stages
	mv -f $(@D)/next/stages $(@D)/stages
	mv -f $(@D)/next/* $(@D)/
	rmdir $(@D)/next
	touch $@

$(BUILD_ROOT)/%_eco/synth.v: $(BUILD_ROOT)/%_eco/synth.done
	@:

# Layout stages
# $(call eco_stage,SCRIPT,ENVIRONMENT) runs a stage of the ECO of base $*.
$(eval $(call content_stamp,eco-script,eco/irq_set.tcl,))
$(eval $(call content_stamp,flow-eco.mk,flow/eco.mk,))
ECO_COMMON = $(call flow_stamp,flow/setup.tcl flow/layer_rc.tcl flow/eco.mk flow/marne.tcl flow/marne_g1400.tcl) \
    $$(call flow_stamp,flow/$$*_eco.tcl) $(constraint_stamps)

define eco_stage
	mkdir -p $(BUILD_ROOT)/$*_eco
	cd $(CURDIR) && LEVEL=marne MARNE_GRADE=$(call grade_of,$*) BUILD=$(BUILD_ROOT)/$*_eco \
	    LANE_BUILD=$(call lane_build_of,$(BUILD_ROOT)/$*) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	    SIGNOFF_MODE=func SDC="$(call layout_sdc,$*)" PYTHON=$(PYTHON) $(2) \
	    $(PNR) flow/$(1).tcl > $(BUILD_ROOT)/$*_eco/$(1).log 2>&1 || { tail -40 $(BUILD_ROOT)/$*_eco/$(1).log; exit 1; }
endef

# Connections by the ECO script on the routed base
$(BUILD_ROOT)/%_eco/eco_connected.def $(BUILD_ROOT)/%_eco/eco_changes.rpt: $(BUILD_ROOT)/%/final.odb \
        $(BUILD_ROOT)/%/final.spef $(STAMPS)/eco-script.sha256 $(call flow_stamp,flow/eco_connect.tcl) $(ECO_COMMON)
	$(call eco_stage,eco_connect,START_DB=$(BUILD_ROOT)/$*/final.odb START_SPEF=$(BUILD_ROOT)/$*/final.spef \
	    ECO_SCRIPT=eco/irq_set.tcl)

# Changed nets routed with every other net held, and spliced into the connected DEF
$(BUILD_ROOT)/%_eco/eco_routed.def: $(BUILD_ROOT)/%_eco/eco_connected.def $(BUILD_ROOT)/%_eco/eco_changes.rpt \
        $(call flow_stamp,flow/eco_route_held.tcl flow/eco_wires.py) $(ECO_COMMON)
	$(call eco_stage,eco_route_held,CONNECTED_DEF=$(BUILD_ROOT)/$*_eco/eco_connected.def)
	$(PYTHON) flow/eco_wires.py splice --connected $(BUILD_ROOT)/$*_eco/eco_connected.def \
	    --routed $(BUILD_ROOT)/$*_eco/eco_held_routed.def --changes $(BUILD_ROOT)/$*_eco/eco_changes.rpt --output $@

# Fill, final views, extraction and the comparison with the base
$(BUILD_ROOT)/%_eco/final.odb $(BUILD_ROOT)/%_eco/final.def $(BUILD_ROOT)/%_eco/final.v $(BUILD_ROOT)/%_eco/final.spef: \
        $(BUILD_ROOT)/%_eco/eco_routed.def $(BUILD_ROOT)/%/final.def \
        $(call flow_stamp,flow/eco_finish.tcl flow/eco_wires.py) $(ECO_COMMON)
	$(call eco_stage,eco_finish,START_DEF=$(BUILD_ROOT)/$*/final.def)

$(BUILD_ROOT)/%_eco/final.gds: $(BUILD_ROOT)/%_eco/final.def $(call flow_stamp,flow/gds.py) $$(call gds_blocks,$(BUILD_ROOT)/$$*)
	cd $(CURDIR) && $(KLAYOUT) -zz -r flow/gds.py -rd design=marne -rd def=$(BUILD_ROOT)/$*_eco/final.def \
	    -rd platform=$(PLATFORM_DIR) -rd cells="$(CELL_GDS)" -rd blocks="$(call gds_blocks,$(BUILD_ROOT)/$*)" \
	    -rd output=$@ > $(BUILD_ROOT)/$*_eco/gds.log 2>&1 || { tail -20 $(BUILD_ROOT)/$*_eco/gds.log; exit 1; }

.PRECIOUS: $(BUILD_ROOT)/%_eco/synth.done $(BUILD_ROOT)/%_eco/eco_connected.def $(BUILD_ROOT)/%_eco/eco_changes.rpt \
    $(BUILD_ROOT)/%_eco/eco_routed.def $(BUILD_ROOT)/%_eco/final.odb $(BUILD_ROOT)/%_eco/final.def \
    $(BUILD_ROOT)/%_eco/final.v $(BUILD_ROOT)/%_eco/final.spef

.PHONY: eco-sources eco-layout eco-layout-g1400 eco
eco-sources: $(ECO_SOURCE)/applied
eco-layout: $(BUILD_ROOT)/marne_eco/final.gds $(BUILD_ROOT)/marne_eco/synth.v
eco-layout-g1400: $(BUILD_ROOT)/marne_g1400_eco/final.gds $(BUILD_ROOT)/marne_g1400_eco/synth.v
eco: eco-layout eco-layout-g1400

# The wiring comparison must fail on an ECO whose unchanged net took another track
.PHONY: eco-wires-bad
checks-bad: eco-wires-bad
eco-wires-bad:
	mkdir -p $(BUILD_ROOT)/checks/eco_wires_bad
	$(call must_fail,$(PYTHON) flow/eco_wires.py compare --base tests/cases/eco_wires_bad/base.def \
	    --eco tests/cases/eco_wires_bad/eco.def --report $(BUILD_ROOT)/checks/eco_wires_bad/eco_wires.rpt,$(BUILD_ROOT)/checks/eco_wires_bad/check.log,1 unchanged nets rerouted)
