# release 3.0: the compact derivative, release 2.3's netlist laid out anew in a rectangle at 64%
# utilization with the map port on the north edge, by the grade's stages with release 2.2's gating, in a
# folder of its own; its spare plan is made from its own placement
.PHONY: compact_place compact_plan compact_cts compact_groute compact_route compact \
    compact_stack_place compact_stack_cts compact_stack_groute
COMPACT := $(BUILD)/compact
COMPACT_STACK := $(BUILD)/compact_stack
COMPACT_NETLIST := $(SNAPSHOT_ERROR)/synth/$(TOP).v
# $(call compact_vars,FOLDER,SETTINGS)
compact_vars = $(SNAPSHOT_ERROR_VARS) BUILD=$(1) FLOW_SETTINGS=$(2) SYNTH_NETLIST=$(COMPACT_NETLIST) \
    FLOORPLAN_SCRIPT=flow/compact_floorplan.tcl CTS_SCRIPT=flow/compact_cts.tcl SPARE_PLAN=$(abspath $(1)/spare_plan.csv) \
    FLOW_EXTRA_FILES="flow/low_power.tcl flow/grade140.tcl $(if $(filter flow/compact.tcl,$(2)),,flow/compact.tcl)" \
    CTS_EXTRA_FILES="flow/spares.tcl $(1)/spare_plan.csv"
COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call compact_vars,$(COMPACT),flow/compact.tcl)
COMPACT_STACK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
    $(call compact_vars,$(COMPACT_STACK),flow/compact_stack.tcl)

# the spare clusters' places, from the arrangement's own placement
$(STAMPS)/compact_plan.sum: $(COMPACT)/4_place.def FORCE
	$(call sum,compact_plan,$(COMPACT)/4_place.def eco/map_fix/plan_spares.py $(KIT)/lef/sg13g2_stdcell.lef,python3)
$(COMPACT)/spare_plan.csv: $(STAMPS)/compact_plan.sum
	python3 eco/map_fix/plan_spares.py $(COMPACT)/4_place.def --lef $(KIT)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --out $@ | tee $(LOGS)/compact_plan.log
$(STAMPS)/compact_stack_plan.sum: $(COMPACT_STACK)/4_place.def FORCE
	$(call sum,compact_stack_plan,$(COMPACT_STACK)/4_place.def eco/map_fix/plan_spares.py $(KIT)/lef/sg13g2_stdcell.lef,python3)
$(COMPACT_STACK)/spare_plan.csv: $(STAMPS)/compact_stack_plan.sum
	python3 eco/map_fix/plan_spares.py $(COMPACT_STACK)/4_place.def --lef $(KIT)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --out $@ | tee $(LOGS)/compact_stack_plan.log

compact_place: snapshot_error_synth
	$(COMPACT_MAKE) place
compact_plan: compact_place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COMPACT)/spare_plan.csv
compact_cts: compact_plan
	$(COMPACT_MAKE) cts
compact_route: compact_cts
	$(COMPACT_MAKE) route
compact: compact_route
	$(COMPACT_MAKE) final

# the global route alone, to judge an arrangement before detailed routing
compact_groute: compact_cts
	$(COMPACT_MAKE) $(COMPACT)/groute/classes.txt

# the other arrangement, a run record only: placed, clock-built and routed globally, never detailed
compact_stack_place: snapshot_error_synth
	$(COMPACT_STACK_MAKE) place
compact_stack_cts: compact_stack_place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COMPACT_STACK)/spare_plan.csv
	$(COMPACT_STACK_MAKE) cts
compact_stack_groute: compact_stack_cts
	$(COMPACT_STACK_MAKE) $(COMPACT_STACK)/groute/classes.txt

# a global route of a stage folder's clock-built layout
$(BUILD)/groute/classes.txt: $(BUILD)/5_cts.odb flow/compact_groute.tcl
	$(call timed,groute,$(PNR_CMD) flow/compact_groute.tcl)

# sign-off of release 3.0, with no frozen layout to compare
.PHONY: compact_signoff image_compact drc_extra_compact
compact_signoff: compact
	signoff run signoff/$(TOP)-compact.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/compact_signoff.log
	@grep -q '^SIGNOFF PASS' $(LOGS)/compact_signoff.log

image_compact: compact
	LAYOUT_DEF=$(COMPACT)/final/$(TOP).def LAYOUT_IMAGE=$(BUILD)/compact.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	convert $(BUILD)/compact.png -colors 64 doc/images/compact.png

drc_extra_compact: CONFIG_NAME = $(TOP)-compact
drc_extra_compact: compact
	@mkdir -p $(DRC_EXTRA)
	sed -e '/^extra_rules *= *false/d' -e '/^name = "$(CONFIG_NAME)"$$/d' -e '/^include *=/a name = "$(CONFIG_NAME)-extra"' \
	    signoff/$(CONFIG_NAME).toml > $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	@! grep -q 'extra_rules' $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	start=$$(date +%s); signoff run $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml --only drc -j $(DRC_JOBS) \
	    --out $(DRC_EXTRA)/$(CONFIG_NAME) 2>&1 | tee $(DRC_EXTRA)/$(CONFIG_NAME).log; \
	    echo "drc with the extra rules: $$(( $$(date +%s) - start )) s" | tee -a $(DRC_EXTRA)/$(CONFIG_NAME).log
	@grep -q '^SIGNOFF PARTIAL' $(DRC_EXTRA)/$(CONFIG_NAME).log && ! grep -qE '^\s*(FAIL|ERROR)\b' $(DRC_EXTRA)/$(CONFIG_NAME).log

include flow/compact_checks.mk
include flow/compact_handoff.mk

# the two arrangements' routing congestion over their clock-built placement, from the open router's own
# global route (the pictures of the run record)
CONGESTION_LEFS = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
.PHONY: image_compact_congestion
image_compact_congestion: compact_cts compact_stack_cts
	$(foreach name,compact compact_stack,IMAGE_LEFS="$(CONGESTION_LEFS)" LAYOUT_DEF=$(BUILD)/$(name)/5_cts.def \
	    LAYOUT_IMAGE=$(BUILD)/$(name)_congestion.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) scripts/congestion_image.tcl > $(LOGS)/$(name)_congestion.log && \
	    convert $(BUILD)/$(name)_congestion.png -colors 64 doc/images/$(name)_congestion.png && ) true
