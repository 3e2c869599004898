# release 4.0's layout: the derivative's gated netlist in release 3.0's rectangle, grown for the 1024 x 64
# macros, by the grade's stages with release 2.2's gating; its spare plan is made from its own placement
.PHONY: tile128_place tile128_plan tile128_cts tile128_groute tile128_route tile128 \
    tile128_alt_place tile128_alt_cts tile128_alt_groute
TILE128_ALT := $(BUILD)/tile128_alt
TILE128_SYNTH_NETLIST := $(TILE128)/synth/$(TOP).v

# The layout takes the synthesis's own variables, so that the netlist's sum stays as synthesis left it.
# $(call tile128_vars,FOLDER,SETTINGS)
tile128_vars = $(TILE128_VARS) BUILD=$(1) FLOW_SETTINGS=$(2) SYNTH_NETLIST=$(TILE128_SYNTH_NETLIST) \
    FLOORPLAN_SCRIPT=flow/tile128_floorplan.tcl CTS_SCRIPT=flow/tile128_cts.tcl SPARE_PLAN=$(abspath $(1)/spare_plan.csv) \
    FLOW_EXTRA_FILES="flow/low_power.tcl flow/grade140.tcl flow/compact.tcl $(if $(filter flow/tile128.tcl,$(2)),,flow/tile128.tcl)" \
    CTS_EXTRA_FILES="flow/spares.tcl $(1)/spare_plan.csv" CLOCK_SRAM=$(TILE128_SRAM) STREAM_SRAM=$(TILE128_SRAM)
TILE128_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call tile128_vars,$(TILE128),flow/tile128.tcl)
TILE128_ALT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
    $(call tile128_vars,$(TILE128_ALT),flow/tile128_alt.tcl)

# the spare clusters' places, from the arrangement's own placement
$(STAMPS)/tile128_plan.sum: $(TILE128)/4_place.def FORCE
	$(call sum,tile128_plan,$(TILE128)/4_place.def eco/map_fix/plan_spares.py $(KIT)/lef/sg13g2_stdcell.lef,python3)
$(TILE128)/spare_plan.csv: $(STAMPS)/tile128_plan.sum
	python3 eco/map_fix/plan_spares.py $(TILE128)/4_place.def --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(PLATFORM)/lef/$(TILE128_SRAM).lef \
	    --out $@ | tee $(LOGS)/tile128_plan.log
$(STAMPS)/tile128_alt_plan.sum: $(TILE128_ALT)/4_place.def FORCE
	$(call sum,tile128_alt_plan,$(TILE128_ALT)/4_place.def eco/map_fix/plan_spares.py $(KIT)/lef/sg13g2_stdcell.lef,python3)
$(TILE128_ALT)/spare_plan.csv: $(STAMPS)/tile128_alt_plan.sum
	python3 eco/map_fix/plan_spares.py $(TILE128_ALT)/4_place.def --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(PLATFORM)/lef/$(TILE128_SRAM).lef \
	    --out $@ | tee $(LOGS)/tile128_alt_plan.log

tile128_place: tile128_synth
	$(TILE128_MAKE) place
tile128_plan: tile128_place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE128)/spare_plan.csv
tile128_cts: tile128_plan
	$(TILE128_MAKE) cts
tile128_route: tile128_cts
	$(TILE128_MAKE) route
tile128: tile128_route
	$(TILE128_MAKE) final

# the global route alone, to judge an arrangement before detailed routing
tile128_groute: tile128_cts
	$(TILE128_MAKE) $(TILE128)/groute/classes.txt

# the other arrangement, a run record only: placed, clock-built and routed globally, never detailed
tile128_alt_place: tile128_synth
	$(TILE128_ALT_MAKE) place
tile128_alt_cts: tile128_alt_place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE128_ALT)/spare_plan.csv
	$(TILE128_ALT_MAKE) cts
tile128_alt_groute: tile128_alt_cts
	$(TILE128_ALT_MAKE) $(TILE128_ALT)/groute/classes.txt

# pictures: the routed layout, and both arrangements' routing congestion over their clock-built placement
# from the open router's own global route
TILE128_IMAGE_LEFS = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(TILE128_SRAM).lef
.PHONY: image_tile128 image_tile128_congestion
image_tile128: tile128
	IMAGE_LEFS="$(TILE128_IMAGE_LEFS)" LAYOUT_DEF=$(TILE128)/final/$(TOP).def LAYOUT_IMAGE=$(BUILD)/tile128.png IMAGE_WIDTH=700 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image_views.tcl
	convert $(BUILD)/tile128.png -colors 64 doc/images/tile128.png

image_tile128_congestion: tile128_cts tile128_alt_cts
	$(foreach folder,$(TILE128) $(TILE128_ALT),IMAGE_LEFS="$(TILE128_IMAGE_LEFS)" LAYOUT_DEF=$(folder)/5_cts.def \
	    LAYOUT_IMAGE=$(BUILD)/$(notdir $(folder))_congestion.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) scripts/congestion_image.tcl > $(LOGS)/$(notdir $(folder))_congestion.log && \
	    convert $(BUILD)/$(notdir $(folder))_congestion.png -colors 64 doc/images/$(notdir $(folder))_congestion.png && ) true
