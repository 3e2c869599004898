TOP := hekla_erc
THREADS ?= 8
BUILD := build
RTL_FILELIST ?= rtl/files.f
FUNC_SDC := constraints/hekla_erc_func.sdc
SHIFT_SDC := constraints/hekla_erc_shift.sdc

include tools/tools.mk
include tools/power_estimate.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place cts route eco final handoff signoff project_checks checks check_floorplan equiv image \
    image_routed image_released image_min_edges ci clean FORCE

export PDK_ROOT FLOW_HOME THREADS
export FLOW_BUILD := $(CURDIR)/$(BUILD)

# sources of the list, relative to the checkout or to the list
RTL_FILES = $(foreach file,$(shell sed -e 's|#.*||' -e 's|//.*||' $(RTL_FILELIST)),$(if $(wildcard $(file)),$(file),$(dir $(RTL_FILELIST))$(file)))

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# A grade builds in a folder of its own under build/, with its settings on top of the flow's defaults
# (FLOW_SETTINGS), its core period (CLK_PERIOD, default 8.695 ns) and the updated kit's views (KIT_VIEWS).
FLOW_SETTINGS ?=
CLK_PERIOD ?=
KIT_VIEWS ?=
SYNTH_CELL_LIB ?=
SYNTH_TECH_LEF ?=
SYNTH_CELL_LEF ?=
export FLOW_SETTINGS CLK_PERIOD KIT_VIEWS SYNTH_CELL_LIB SYNTH_TECH_LEF SYNTH_CELL_LEF
VIEW_FILES := $(if $(KIT_VIEWS),$(sort $(wildcard $(KIT_VIEWS)/lib/*.lib $(KIT_VIEWS)/lef/*.lef $(KIT_VIEWS)/setRC.tcl \
    $(KIT_VIEWS)/*.rules)))
# A release may name more files that its stages read (FLOW_EXTRA_FILES) and that its synthesis reads
# (SYNTH_EXTRA_FILES), and more words of its synthesis command (SYNTH_EXTRA_WORDS).
FLOW_EXTRA_FILES ?=
SYNTH_EXTRA_FILES ?=
SYNTH_EXTRA_WORDS ?=
SYNTH_SDC_FILE ?= $(FUNC_SDC)
SPARE_PLAN ?=
export SPARE_PLAN
# A release may take another release's netlist (SYNTH_NETLIST), its own floorplan and clock tree scripts,
# and files that only its clock tree stage reads (CTS_EXTRA_FILES), such as a spare plan made from its placement.
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
CTS_SCRIPT ?= flow/cts.tcl
CTS_EXTRA_FILES ?=
FLOW_FILES := flow/settings.tcl flow/signoff_timing.tcl $(FUNC_SDC) $(FLOW_SETTINGS) $(VIEW_FILES) $(FLOW_EXTRA_FILES)
FLOW_WORDS := $(strip $(if $(CLK_PERIOD),period $(CLK_PERIOD)))

# A stage's sum changes only when the content of its inputs or its command changes, and the
# stage is redone only then: $(call sum,NAME,FILES,WORDS)
define sum
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum
	@rm -f $(STAMPS)/$(1).new
endef

# $(call timed,NAME,COMMAND)
define timed
	@echo "$(1): started"
	@start=$$(date +%s); $(2) 2>&1 | tee $(LOGS)/$(1).log; \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

all: place

# synthesis
$(STAMPS)/synth.sum: $(RTL_FILELIST) FORCE
	$(call sum,synth,$(RTL_FILELIST) $(RTL_FILES) $(FUNC_SDC) $(TOOL_FILES) $(SYNTH_CELL_LIB) $(SYNTH_TECH_LEF) $(SYNTH_CELL_LEF) \
	    $(SYNTH_EXTRA_FILES),$(SYNTH_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS) $(SYNTH_EXTRA_WORDS))

$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth.sum
	@rm -rf $(BUILD)/synth
	$(call timed,synth,SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD)/synth SYNTH_FILELIST=$(RTL_FILELIST) SYNTH_SDC=$(SYNTH_SDC_FILE) $(SYNTH_CMD))
	@scripts/cell_counts.py $@ | tee $(BUILD)/synth/counts.txt

synth: $(BUILD)/synth/$(TOP).v

# layout stages, each from the database of the one before
$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call sum,floorplan,$< $(FLOORPLAN_SCRIPT) $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call timed,floorplan,SYNTH_NETLIST=$(SYNTH_NETLIST) $(PNR_CMD) $(FLOORPLAN_SCRIPT))

$(STAMPS)/scan.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call sum,scan,$(BUILD)/1_floorplan.def flow/scan.tcl $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS))

$(BUILD)/2_scan.odb: $(STAMPS)/scan.sum
	$(call timed,scan,$(PNR_CMD) flow/scan.tcl)

$(STAMPS)/pdn.sum: $(BUILD)/2_scan.odb FORCE
	$(call sum,pdn,$(BUILD)/2_scan.def flow/pdn.tcl $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call timed,pdn,$(PNR_CMD) flow/pdn.tcl)

$(STAMPS)/place.sum: $(BUILD)/3_pdn.odb FORCE
	$(call sum,place,$(BUILD)/3_pdn.def flow/place.tcl $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS))

$(BUILD)/4_place.odb: $(STAMPS)/place.sum
	$(call timed,place,$(PNR_CMD) flow/place.tcl)

$(STAMPS)/cts.sum: $(BUILD)/4_place.odb FORCE
	$(call sum,cts,$(BUILD)/4_place.def $(CTS_SCRIPT) $(FLOW_FILES) $(CTS_EXTRA_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS))

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sum
	$(call timed,cts,$(PNR_CMD) $(CTS_SCRIPT))

$(STAMPS)/route.sum: $(BUILD)/5_cts.odb $(BUILD)/reports/5_cts_clock.rpt FORCE
	$(call sum,route,$(BUILD)/5_cts.def flow/route.tcl $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS))

$(BUILD)/6_route.odb: $(STAMPS)/route.sum
	$(call timed,route,$(PNR_CMD) flow/route.tcl)

# last hold, slew and load repairs on the extracted routing
$(STAMPS)/eco.sum: $(BUILD)/6_route.odb FORCE
	$(call sum,eco,$(BUILD)/6_route.def flow/eco.tcl $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS))

$(BUILD)/7_eco.odb: $(STAMPS)/eco.sum
	$(call timed,eco,$(PNR_CMD) flow/eco.tcl)

$(STAMPS)/final.sum: $(BUILD)/7_eco.odb FORCE
	$(call sum,final,$(BUILD)/7_eco.def flow/final.tcl scripts/stream_gds.py $(FLOW_FILES) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS))

$(BUILD)/final/$(TOP).def: $(STAMPS)/final.sum
	$(call timed,final,$(PNR_CMD) flow/final.tcl)

# GDS of the routed layout with the cells' and the SRAM's own layouts
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
# The stream reads a relative LEF path from the DEF's folder, so a grade's updated views go in by full path.
STREAM_LEFS := $(if $(KIT_VIEWS),$(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef,\
    $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef)
# A derivative on other macros names their master (STREAM_SRAM).
STREAM_SRAM ?= RM_IHPSG13_1P_512x64_c2_bm_bist
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def
	$(call timed,stream,python3 scripts/stream_gds.py $< $@ --top $(TOP) \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(STREAM_LEFS)) \
	    --lef $(PLATFORM)/lef/$(STREAM_SRAM).lef \
	    --cells $(PLATFORM)/gds/sg13g2_stdcell.gds --cells $(PLATFORM)/gds/$(STREAM_SRAM).gds \
	    --allow-empty '$(GDS_EMPTY)')

# clock tree figures; the call fails when the SRAMs leave their window or hold cells take 8% of the area
CLOCK_LEAD_RANGE ?=
CLOCK_SRAM ?=
CLOCK_ENV := $(if $(KIT_VIEWS),CLOCK_TECH_LEF=$(KIT_VIEWS)/lef/sg13g2_tech.lef CLOCK_CELL_LEF=$(KIT_VIEWS)/lef/sg13g2_stdcell.lef \
    CLOCK_CELL_LIB=$(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLOCK_RULES=$(KIT_VIEWS)/IHP_rcx_patterns.rules) \
    CLOCK_LEAD_RANGE="$(CLOCK_LEAD_RANGE)" CLOCK_SRAM="$(CLOCK_SRAM)"
$(BUILD)/reports/5_cts_clock.rpt: $(BUILD)/5_cts.odb
	$(CLOCK_ENV) LAYOUT_DEF=$(BUILD)/5_cts.def $(PNR_CMD) scripts/clock_report.tcl 2>&1 | tee $@.log
	mv $@.log $@

$(BUILD)/reports/final_clock.rpt: $(BUILD)/final/$(TOP).def
	$(CLOCK_ENV) LAYOUT_DEF=$< $(PNR_CMD) scripts/clock_report.tcl 2>&1 | tee $@.log
	mv $@.log $@

# worst slack of a saved stage by class of path, with the register paths that the grade's budgets name
$(BUILD)/reports/classes_%.txt: $(BUILD)/%.odb scripts/timing_classes.tcl
	@mkdir -p $(BUILD)/reports
	CLASS_STAGE=$* CLASS_OUT=$@ $(PNR_CMD) scripts/timing_classes.tcl > $(LOGS)/classes_$*.log

floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb $(BUILD)/reports/5_cts_clock.rpt
route: $(BUILD)/6_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/final/$(TOP).gds $(BUILD)/reports/final_clock.rpt

# sign-off, then the project's own checks, which read its power analysis, then the kit update ECO (release 1.0),
# release 1.1, the 140 MHz grade (release 2.0), its map-store fix (release 2.1), its power recovery (release 2.2) and its
# snapshot error (release 2.3), each with its sign-off and checks, and the compact derivative (release 3.0)
-include scripts/checks.mk

# SIGNOFF OPEN also ends with status 0, so only the verdict line SIGNOFF PASS counts. Each step runs
# even when one before it failed, and the call fails if any did.
SIGNOFF_FLAGS ?=
signoff: final
	status=0; signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	    grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log || status=1; \
	    $(MAKE) --no-print-directory project_checks || status=1; \
	    $(MAKE) --no-print-directory eco_signoff || status=1; \
	    $(MAKE) --no-print-directory eco_checks || status=1; \
	    $(MAKE) --no-print-directory min_edges_signoff || status=1; \
	    $(MAKE) --no-print-directory min_edges_checks || status=1; \
	    $(MAKE) --no-print-directory grade_signoff || status=1; \
	    $(MAKE) --no-print-directory grade_checks || status=1; \
	    $(MAKE) --no-print-directory map_fix_signoff || status=1; \
	    $(MAKE) --no-print-directory map_fix_checks || status=1; \
	    $(MAKE) --no-print-directory low_power_signoff || status=1; \
	    $(MAKE) --no-print-directory low_power_checks || status=1; \
	    $(MAKE) --no-print-directory snapshot_error_signoff || status=1; \
	    $(MAKE) --no-print-directory snapshot_error_checks || status=1; \
	    $(MAKE) --no-print-directory compact_signoff || status=1; \
	    $(MAKE) --no-print-directory compact_checks || status=1; \
	    $(MAKE) --no-print-directory tile128_signoff || status=1; \
	    $(MAKE) --no-print-directory tile128_checks || status=1; \
	    echo "signoff: $$( ((status)) && echo FAILED || echo every step passed)"; exit $$status

ifneq ($(wildcard scripts/checks.mk),)
project_checks: own_checks
else
project_checks:
	@echo "project_checks: scripts/checks.mk is missing"; exit 1
endif

# kit update: the withdrawn cells and the raised capacitance, as an ECO on the frozen layout
.PHONY: kit_update kit_eco eco_signoff
FROZEN_ODB ?= $(BUILD)/final/$(TOP).odb
FROZEN_DEF ?= $(BUILD)/final/$(TOP).def
KIT := $(BUILD)/kit_update
ECO := $(BUILD)/eco
MIN_EDGES := $(BUILD)/min_edges
KIT_SOURCES := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM)/lib/sg13g2_stdcell_$(corner).lib) \
    $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/setRC.tcl \
    $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_FILES := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/lib/sg13g2_stdcell_$(corner).lib \
        $(KIT)/lib/sg13g2_stdcell_withdrawn_$(corner).lib) \
    $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/setRC.tcl $(KIT)/IHP_rcx_patterns.rules

$(STAMPS)/kit_update.sum: FORCE
	$(call sum,kit_update,eco/kit_update.py $(KIT_SOURCES),python3 eco/kit_update.py)

$(KIT_FILES) &: $(STAMPS)/kit_update.sum
	@rm -rf $(KIT) && mkdir -p $(KIT)
	python3 eco/kit_update.py --out $(KIT) | tee $(LOGS)/kit_update.log

# The ECO takes the frozen layout as it stands, and never rebuilds it.
$(STAMPS)/kit_eco.sum: $(KIT_FILES) FORCE
	@test -f $(FROZEN_ODB) -a -f $(FROZEN_DEF) || { echo "kit_eco: no frozen layout at $(FROZEN_ODB)"; exit 1; }
	$(call sum,kit_eco,$(FROZEN_DEF) $(BUILD)/synth/$(TOP).v $(KIT_FILES) eco/eco.tcl scripts/frozen_start.tcl $(FLOW_FILES) $(SHIFT_SDC) \
	    $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS))

# The frozen views are copied first, so that the flow can go on while the ECO runs. Sign-off reads the
# synthesized netlist against the updated Liberty, so its copy gets the same one-for-one swaps.
WITHDRAWN := sg13g2_(dlygate4sd[123]_1|buf_1|inv_1)
$(ECO)/$(TOP).def: $(STAMPS)/kit_eco.sum
	@rm -rf $(ECO) && mkdir -p $(ECO)
	cp $(FROZEN_ODB) $(ECO)/frozen.odb
	cp $(FROZEN_DEF) $(ECO)/frozen.def
	FROZEN_LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	    LAYOUT_DEF=$(ECO)/frozen.def LAYOUT_ODB=$(ECO)/start.odb openroad -exit -no_splash scripts/frozen_start.tcl \
	    > $(LOGS)/frozen_start.log
	sed -E 's/\bsg13g2_buf_1\b/sg13g2_buf_2/g; s/\bsg13g2_inv_1\b/sg13g2_inv_2/g' $(BUILD)/synth/$(TOP).v > $(ECO)/synth.v
	@! grep -qE '\b$(WITHDRAWN)\b' $(ECO)/synth.v || { echo "kit_eco: withdrawn cells left in $(ECO)/synth.v"; exit 1; }
	$(call timed,kit_eco,$(PNR_CMD) eco/eco.tcl)

# The stream reads a relative LEF path from the DEF's folder, so the updated views go in by full path.
$(ECO)/$(TOP).gds: $(ECO)/$(TOP).def
	$(call timed,kit_stream,python3 scripts/stream_gds.py $< $@ --top $(TOP) \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(abspath $(KIT))/lef/sg13g2_tech.lef --lef $(abspath $(KIT))/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    --cells $(PLATFORM)/gds/sg13g2_stdcell.gds --cells $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	    --allow-empty '$(GDS_EMPTY)')

kit_update: $(KIT_FILES)
kit_eco: $(ECO)/$(TOP).gds

eco_signoff: kit_eco
	signoff run signoff/$(TOP)-eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/eco_signoff.log
	@grep -q '^SIGNOFF PASS' $(LOGS)/eco_signoff.log

# hand-off views of the released layout, release 1.1, with the updated kit's views
# Release 1.0 is only read, for the pin comparison, and like the ECOs the hand-off never rebuilds it.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_SOURCE ?= $(MIN_EDGES)/eco
HANDOFF_PINS_FROM ?= $(ECO)/$(TOP).def
HANDOFF_STAMP ?= handoff
# A layout with new pins leaves HANDOFF_PINS_FROM empty, and its pin order is written without a comparison.
# A die other than the L takes its own scripts for the views and the pin order, which go into its sum
# beside the ones that they run.
HANDOFF_SCRIPT ?= flow/handoff.tcl
HANDOFF_PIN_ORDER ?= scripts/pin_order.py
HANDOFF_OWN_SCRIPTS = $(filter-out flow/handoff.tcl scripts/pin_order.py,$(HANDOFF_SCRIPT) $(HANDOFF_PIN_ORDER))
# A layout on other macros names the scripts that its own ones run (HANDOFF_EXTRA_FILES) and its model check.
HANDOFF_EXTRA_FILES ?=
MODEL_CHECK_SCRIPT ?= scripts/model_check.tcl
export HANDOFF_SOURCE
export HANDOFF_DIR = $(HANDOFF)
export HANDOFF_WORK_DIR = $(HANDOFF_WORK)
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner)_shift.lib \
        $(HANDOFF)/$(TOP)_$(corner).spef) \
    $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc \
    $(HANDOFF)/pin_order.csv

$(STAMPS)/$(HANDOFF_STAMP).sum: $(HANDOFF_SOURCE)/$(TOP).gds FORCE
	@test -z "$(HANDOFF_PINS_FROM)" -o -f "$(HANDOFF_PINS_FROM)" || \
	    { echo "handoff: no layout at $(HANDOFF_PINS_FROM) to compare the pins with"; exit 1; }
	$(call sum,$(HANDOFF_STAMP),$(HANDOFF_SOURCE)/$(TOP).def $(HANDOFF_SOURCE)/$(TOP).gds $(HANDOFF_PINS_FROM) $(KIT_FILES) flow/handoff.tcl \
	    scripts/pin_order.py $(FLOW_FILES) $(SHIFT_SDC) $(TOOL_FILES) $(HANDOFF_OWN_SCRIPTS) $(HANDOFF_EXTRA_FILES),$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_WORDS))

# The timing model takes the drivers of the top, so the block's own guesses of them are left out.
$(HANDOFF_WORK)/$(TOP)_func.sdc $(HANDOFF_WORK)/$(TOP)_shift.sdc &: $(STAMPS)/$(HANDOFF_STAMP).sum
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $(FUNC_SDC) > $(HANDOFF_WORK)/$(TOP)_func.sdc
	grep -v '^[[:space:]]*set_driving_cell' $(SHIFT_SDC) > $(HANDOFF_WORK)/$(TOP)_shift.sdc

# parasitics: one nominal extraction, and sign-off's slow and fast capacitance as a scaled unit
# The open extractor runs here, as in sign-off, because the router's own gives a few percent more capacitance.
$(HANDOFF)/$(TOP)_typ.spef: $(HANDOFF_WORK)/$(TOP)_func.sdc
	$(call timed,handoff_extract,HANDOFF_CORNER=nominal openroad -exit -no_splash -threads $(THREADS) $(HANDOFF_SCRIPT))

SPEF_SCALE_slow := 1.12
SPEF_SCALE_fast := 0.88
$(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef: $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/$(TOP)_typ.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	@grep -qx '\*C_UNIT $(SPEF_SCALE_$*) PF' $@ || { echo "handoff: no *C_UNIT 1 PF line in $<"; exit 1; }

# timing models, one session a corner and mode, the slow one with the views that no corner changes
$(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v &: $(HANDOFF)/$(TOP)_slow.spef
	$(call timed,handoff_slow,HANDOFF_CORNER=slow $(PNR_CMD) $(HANDOFF_SCRIPT))

$(HANDOFF)/$(TOP)_typ.lib $(HANDOFF)/$(TOP)_fast.lib: $(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef
	$(call timed,handoff_$*,HANDOFF_CORNER=$* $(PNR_CMD) $(HANDOFF_SCRIPT))

$(HANDOFF)/$(TOP)_slow_shift.lib $(HANDOFF)/$(TOP)_shift.sdc &: $(HANDOFF)/$(TOP)_slow.spef
	$(call timed,handoff_slow_shift,HANDOFF_CORNER=slow HANDOFF_MODE=shift $(PNR_CMD) $(HANDOFF_SCRIPT))

$(HANDOFF)/$(TOP)_typ_shift.lib $(HANDOFF)/$(TOP)_fast_shift.lib: $(HANDOFF)/$(TOP)_%_shift.lib: $(HANDOFF)/$(TOP)_%.spef
	$(call timed,handoff_$*_shift,HANDOFF_CORNER=$* HANDOFF_MODE=shift $(PNR_CMD) $(HANDOFF_SCRIPT))

$(HANDOFF)/$(TOP).gds: $(HANDOFF_WORK)/$(TOP)_func.sdc
	cp $(HANDOFF_SOURCE)/$(TOP).gds $@

# An ECO may move no pin, so the pin order must equal release 1.0's, and the grade's release 1.1's.
$(HANDOFF)/pin_order.csv: $(HANDOFF_WORK)/$(TOP)_func.sdc
	python3 $(HANDOFF_PIN_ORDER) $(HANDOFF_SOURCE)/$(TOP).def $@ $(if $(HANDOFF_PINS_FROM),--frozen $(HANDOFF_PINS_FROM))

# the models against the block's own timing, at the slow and fast corners, in both modes
$(HANDOFF_WORK)/model_check_%.rpt: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_func.sdc $(MODEL_CHECK_SCRIPT)
	$(call timed,model_check_$*,HANDOFF_CORNER=$* $(PNR_CMD) $(MODEL_CHECK_SCRIPT))

$(HANDOFF_WORK)/model_check_%_shift.rpt: $(HANDOFF)/$(TOP)_%_shift.lib $(HANDOFF)/$(TOP)_shift.sdc $(MODEL_CHECK_SCRIPT)
	$(call timed,model_check_$*_shift,HANDOFF_CORNER=$* HANDOFF_MODE=shift $(PNR_CMD) $(MODEL_CHECK_SCRIPT))

# release 1.1's views, and the grade's beside them
.PHONY: handoff_views
handoff: handoff_views grade_handoff map_fix_handoff low_power_handoff snapshot_error_handoff compact_handoff tile128_handoff
handoff_views: $(HANDOFF_VIEWS) $(foreach corner,slow fast,$(HANDOFF_WORK)/model_check_$(corner).rpt $(HANDOFF_WORK)/model_check_$(corner)_shift.rpt)

# checks on the placed design
checks: $(BUILD)/4_place.odb
	CHECK_STAGE=4_place CHECK_SDC=$(FUNC_SDC) $(PNR_CMD) flow/checks.tcl 2>&1 | tee $(LOGS)/checks_func.log
	CHECK_STAGE=4_place CHECK_SDC=$(SHIFT_SDC) $(PNR_CMD) flow/checks.tcl 2>&1 | tee $(LOGS)/checks_shift.log

check_floorplan: $(BUILD)/4_place.odb
	LAYOUT_DEF=$(BUILD)/4_place.def openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

equiv: $(BUILD)/4_place.odb
	$(call timed,equiv,$(EQUIV_CMD) $(BUILD)/4_place.v $(BUILD)/synth/$(TOP).v $(RTL_FILELIST) $(BUILD)/synth/stages $(BUILD)/equiv)

# The picture is drawn large enough to show the cells, then cut to 64 colours to stay small.
image: $(BUILD)/4_place.odb
	LAYOUT_DEF=$(BUILD)/4_place.def LAYOUT_IMAGE=$(BUILD)/placed.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	convert $(BUILD)/placed.png -colors 64 doc/images/placed.png

image_routed: $(BUILD)/final/$(TOP).def
	LAYOUT_DEF=$(BUILD)/final/$(TOP).def LAYOUT_IMAGE=$(BUILD)/routed.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	convert $(BUILD)/routed.png -colors 64 doc/images/routed.png

image_released: $(ECO)/$(TOP).def
	LAYOUT_DEF=$(ECO)/$(TOP).def LAYOUT_IMAGE=$(BUILD)/released.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	convert $(BUILD)/released.png -colors 64 doc/images/released.png

ci:
	scripts/ci_flow.sh

clean:
	rm -rf $(BUILD)/*

FORCE:

# The kit's extra DRC rules, which both configurations leave out, once on each signed-off GDS. The
# configuration is copied into the build with only its name changed and the extra rules turned on.
.PHONY: drc_extra drc_extra_frozen drc_extra_eco drc_extra_min_edges drc_extra_grade140 drc_extra_map_fix
DRC_EXTRA := $(BUILD)/drc_extra
DRC_JOBS ?= 4
drc_extra: drc_extra_frozen drc_extra_eco drc_extra_min_edges drc_extra_grade140 drc_extra_map_fix drc_extra_low_power \
    drc_extra_snapshot_error drc_extra_compact drc_extra_tile128

drc_extra_frozen: CONFIG_NAME = $(TOP)
drc_extra_frozen: final
drc_extra_eco: CONFIG_NAME = $(TOP)-eco
drc_extra_eco: kit_eco
drc_extra_min_edges: CONFIG_NAME = $(TOP)-min-edges
drc_extra_min_edges: min_edges
drc_extra_grade140: CONFIG_NAME = $(TOP)-140
drc_extra_grade140: grade
drc_extra_frozen drc_extra_eco drc_extra_min_edges drc_extra_grade140:
	@mkdir -p $(DRC_EXTRA)
	sed -e '/^extra_rules *= *false/d' -e '/^name = "$(CONFIG_NAME)"$$/d' -e '/^include *=/a name = "$(CONFIG_NAME)-extra"' \
	    signoff/$(CONFIG_NAME).toml > $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	@! grep -q 'extra_rules' $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	start=$$(date +%s); signoff run $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml --only drc -j $(DRC_JOBS) \
	    --out $(DRC_EXTRA)/$(CONFIG_NAME) 2>&1 | tee $(DRC_EXTRA)/$(CONFIG_NAME).log; \
	    echo "drc with the extra rules: $$(( $$(date +%s) - start )) s" | tee -a $(DRC_EXTRA)/$(CONFIG_NAME).log
	@grep -q '^SIGNOFF PARTIAL' $(DRC_EXTRA)/$(CONFIG_NAME).log && ! grep -qE '^\s*(FAIL|ERROR)\b' $(DRC_EXTRA)/$(CONFIG_NAME).log

# release 1.1: the MIN_EDGES change, as patches on copies of the RTL and the testbench
.PHONY: min_edges_src
MIN_EDGES_SRC := $(MIN_EDGES)/src
MIN_EDGES_PATCHES := eco/min_edges/rtl.patch eco/min_edges/tb.patch

$(STAMPS)/min_edges_src.sum: FORCE
	$(call sum,min_edges_src,$(MIN_EDGES_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv),patch -p1)

$(MIN_EDGES_SRC)/files.f: $(STAMPS)/min_edges_src.sum
	@rm -rf $(MIN_EDGES_SRC) && mkdir -p $(MIN_EDGES_SRC)
	cp -r rtl tb $(MIN_EDGES_SRC)/
	for patch in $(MIN_EDGES_PATCHES); do patch -d $(MIN_EDGES_SRC) -p1 --no-backup-if-mismatch --batch < $$patch; done
	sed -e 's|#.*||' -e 's|//.*||' -e '/^ *$$/d' -e 's|^ *rtl/|$(MIN_EDGES_SRC)/rtl/|' $(RTL_FILELIST) > $@

min_edges_src: $(MIN_EDGES_SRC)/files.f

# synthesis of the patched RTL: the reference of the equivalence proofs, and sign-off's files.synth with
# the kit update's one-for-one swaps
$(STAMPS)/min_edges_synth.sum: $(MIN_EDGES_SRC)/files.f FORCE
	$(call sum,min_edges_synth,eco/min_edges/rtl.patch $(RTL_FILES) $(RTL_FILELIST) $(FUNC_SDC) $(TOOL_FILES),$(SYNTH_CMD) $(TOOL_VERSIONS))

$(MIN_EDGES)/synth/$(TOP).v: $(STAMPS)/min_edges_synth.sum
	@rm -rf $(MIN_EDGES)/synth
	$(call timed,min_edges_synth,SYNTH_TOP=$(TOP) SYNTH_OUT=$(MIN_EDGES)/synth SYNTH_FILELIST=$(MIN_EDGES_SRC)/files.f \
	    SYNTH_SDC=$(FUNC_SDC) $(SYNTH_CMD))
	@scripts/cell_counts.py $@ | tee $(MIN_EDGES)/synth/counts.txt

$(MIN_EDGES)/synth.v: $(MIN_EDGES)/synth/$(TOP).v
	sed -E 's/\bsg13g2_buf_1\b/sg13g2_buf_2/g; s/\bsg13g2_inv_1\b/sg13g2_inv_2/g' $< > $@
	@! grep -qE '\b$(WITHDRAWN)\b' $@ || { echo "min_edges: withdrawn cells left in $@"; exit 1; }

# the netlist patch, written from release 1.0's netlist
MIN_EDGES_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
$(STAMPS)/min_edges_patch.sum: $(ECO)/$(TOP).def FORCE
	$(call sum,min_edges_patch,$(ECO)/$(TOP).v eco/min_edges/make_patch.py eco/min_edges/netlist.py $(MIN_EDGES_LIBS),python3)

$(MIN_EDGES)/patch.tcl $(MIN_EDGES)/patched.v &: $(STAMPS)/min_edges_patch.sum
	@mkdir -p $(MIN_EDGES)
	python3 eco/min_edges/make_patch.py $(ECO)/$(TOP).v $(addprefix --lib ,$(MIN_EDGES_LIBS)) \
	    --tcl $(MIN_EDGES)/patch.tcl --verilog $(MIN_EDGES)/patched.v --report $(MIN_EDGES)/patch.rpt

# the functional ECO on release 1.0's layout, which it only reads
$(STAMPS)/min_edges_eco.sum: $(MIN_EDGES)/patch.tcl FORCE
	$(call sum,min_edges_eco,$(ECO)/$(TOP).def $(MIN_EDGES)/patch.tcl eco/min_edges/eco.tcl $(KIT_FILES) $(FLOW_FILES) \
	    $(SHIFT_SDC) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS))

$(MIN_EDGES)/eco/$(TOP).def: $(STAMPS)/min_edges_eco.sum
	@rm -rf $(MIN_EDGES)/eco && mkdir -p $(MIN_EDGES)/eco
	$(call timed,min_edges_eco,$(PNR_CMD) eco/min_edges/eco.tcl)

$(MIN_EDGES)/eco/$(TOP).gds: $(MIN_EDGES)/eco/$(TOP).def
	$(call timed,min_edges_stream,python3 scripts/stream_gds.py $< $@ --top $(TOP) \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(abspath $(KIT))/lef/sg13g2_tech.lef --lef $(abspath $(KIT))/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    --cells $(PLATFORM)/gds/sg13g2_stdcell.gds --cells $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	    --allow-empty '$(GDS_EMPTY)')

# sign-off's start of the frozen-layout check: release 1.0 read by OpenROAD with the updated views
$(MIN_EDGES)/start.odb: $(ECO)/$(TOP).def scripts/frozen_start.tcl
	@mkdir -p $(MIN_EDGES)
	FROZEN_LEFS="$(abspath $(KIT))/lef/sg13g2_tech.lef $(abspath $(KIT))/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	    LAYOUT_DEF=$(ECO)/$(TOP).def LAYOUT_ODB=$@ openroad -exit -no_splash scripts/frozen_start.tcl > $(LOGS)/min_edges_start.log

.PHONY: min_edges min_edges_equiv min_edges_equiv_patch min_edges_signoff min_edges_checks
min_edges: $(MIN_EDGES)/eco/$(TOP).gds $(MIN_EDGES)/synth.v $(MIN_EDGES)/start.odb

# equivalence of the patched RTL with its synthesis, and of that with the patch alone and with the layout
min_edges_equiv_patch: $(MIN_EDGES)/patched.v $(MIN_EDGES)/synth/$(TOP).v
	$(call timed,min_edges_equiv_patch,$(EQUIV_CMD) $(MIN_EDGES)/patched.v $(MIN_EDGES)/synth/$(TOP).v \
	    $(MIN_EDGES_SRC)/files.f $(MIN_EDGES)/synth/stages $(MIN_EDGES)/equiv_patch)

min_edges_equiv: $(MIN_EDGES)/eco/$(TOP).def $(MIN_EDGES)/synth/$(TOP).v
	$(call timed,min_edges_equiv,$(EQUIV_CMD) $(MIN_EDGES)/eco/$(TOP).v $(MIN_EDGES)/synth/$(TOP).v \
	    $(MIN_EDGES_SRC)/files.f $(MIN_EDGES)/synth/stages $(MIN_EDGES)/equiv)

min_edges_signoff: min_edges
	signoff run signoff/$(TOP)-min-edges.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/min_edges_signoff.log
	@grep -q '^SIGNOFF PASS' $(LOGS)/min_edges_signoff.log

min_edges_checks: min_edges
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=min_edges RTL_FILELIST=$(MIN_EDGES_SRC)/files.f \
	    TB_DIR=$(MIN_EDGES_SRC)/tb min_edges_stage_checks

image_min_edges: $(MIN_EDGES)/eco/$(TOP).def
	LAYOUT_DEF=$(MIN_EDGES)/eco/$(TOP).def LAYOUT_IMAGE=$(BUILD)/min_edges.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	convert $(BUILD)/min_edges.png -colors 64 doc/images/min_edges.png

# release 2.0: the 140 MHz grade, a new layout of release 1.1's RTL from synthesis on the updated kit,
# built by the flow's own stages in a folder of its own
.PHONY: grade grade_synth grade_place grade_cts grade_route grade_signoff grade_checks grade_equiv grade_handoff grade_classes image_grade
GRADE := $(BUILD)/grade140
GRADE_PERIOD := 7.142
GRADE_KIT := $(abspath $(KIT))
GRADE_VARS := BUILD=$(GRADE) RTL_FILELIST=$(MIN_EDGES_SRC)/files.f FLOW_SETTINGS=flow/grade140.tcl CLK_PERIOD=$(GRADE_PERIOD) \
    KIT_VIEWS=$(GRADE_KIT) SYNTH_CELL_LIB=$(GRADE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    SYNTH_TECH_LEF=$(GRADE_KIT)/lef/sg13g2_tech.lef SYNTH_CELL_LEF=$(GRADE_KIT)/lef/sg13g2_stdcell.lef CLOCK_LEAD_RANGE="0.6 1.2"
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GRADE_VARS)

grade_synth: min_edges_src kit_update
	$(GRADE_MAKE) synth
grade_place: grade_synth
	$(GRADE_MAKE) place
grade_cts: grade_place
	$(GRADE_MAKE) cts
grade_route: grade_cts
	$(GRADE_MAKE) route
grade: grade_route
	$(GRADE_MAKE) final

grade_classes: grade_cts
	$(GRADE_MAKE) $(GRADE)/reports/classes_4_place.txt $(GRADE)/reports/classes_5_cts.txt

grade_signoff: grade
	signoff run signoff/$(TOP)-140.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/grade_signoff.log
	@grep -q '^SIGNOFF PASS' $(LOGS)/grade_signoff.log

grade_checks: grade
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=grade140 RTL_FILELIST=$(MIN_EDGES_SRC)/files.f \
	    TB_DIR=$(MIN_EDGES_SRC)/tb grade_stage_checks

# the grade's layout netlist against its synthesis of release 1.1's RTL
grade_equiv: grade
	$(call timed,grade_equiv,$(EQUIV_CMD) $(GRADE)/final/$(TOP).v $(GRADE)/synth/$(TOP).v \
	    $(MIN_EDGES_SRC)/files.f $(GRADE)/synth/stages $(GRADE)/equiv)

# the grade's views beside release 1.1's, its pins compared with release 1.1's
grade_handoff: grade
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(BUILD)/handoff_140 HANDOFF_WORK=$(BUILD)/handoff_work_140 \
	    HANDOFF_SOURCE=$(GRADE)/final HANDOFF_PINS_FROM=$(MIN_EDGES)/eco/$(TOP).def HANDOFF_STAMP=handoff_140 \
	    CLK_PERIOD=$(GRADE_PERIOD) handoff_views

image_grade: grade
	LAYOUT_DEF=$(GRADE)/final/$(TOP).def LAYOUT_IMAGE=$(BUILD)/grade140.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	convert $(BUILD)/grade140.png -colors 64 doc/images/grade140.png

# The flow's timing of a routed layout beside sign-off's, at the slow and fast corners in functional
# mode: as the routed steps now time it (the open extractor, port delays as sign-off references them)
# and as the ECO steps of releases 1.0 and 1.1 timed it (the router's extraction and references).
# COMPARE_CONFIG names the sign-off configuration whose last run timed the same DEF.
.PHONY: timing_compare
COMPARE_CONFIG ?= $(TOP)-min-edges
COMPARE_DEF ?= $(MIN_EDGES)/eco/$(TOP).def
COMPARE_SIGNOFF ?= $(BUILD)/signoff/$(COMPARE_CONFIG)
COMPARE_DIR := $(BUILD)/timing_compare/$(COMPARE_CONFIG)
COMPARE_LEFS := $(abspath $(KIT))/lef/sg13g2_tech.lef $(abspath $(KIT))/lef/sg13g2_stdcell.lef \
    $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
COMPARE_CORNER_slow := slow_1p08V_125C slow_1p08V_125C
COMPARE_CORNER_fast := fast_1p32V_m40C fast_1p32V_m55C
COMPARE_ENV = LAYOUT_DEF=$(COMPARE_DEF) COMPARE_LEFS="$(COMPARE_LEFS)" COMPARE_SDC=$(FUNC_SDC) COMPARE_MODE=func \
    COMPARE_RULES=$(abspath $(KIT))/IHP_rcx_patterns.rules \
    COMPARE_LIBS="$(abspath $(KIT))/lib/sg13g2_stdcell_$(word 1,$(COMPARE_CORNER_$(1))).lib \
        $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(word 2,$(COMPARE_CORNER_$(1))).lib" \
    COMPARE_CORNER=$(1) SIGNOFF_TABLE=$(COMPARE_SIGNOFF)/timing/func/$(word 1,$(COMPARE_CORNER_$(1)))/sta.tsv

timing_compare: kit_update
	@test -f $(COMPARE_SIGNOFF)/report.json || { echo "timing_compare: no sign-off run in $(COMPARE_SIGNOFF)"; exit 1; }
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	LAYOUT_DEF=$(COMPARE_DEF) EXTRACT_LEFS="$(COMPARE_LEFS)" EXTRACT_RULES=$(abspath $(KIT))/IHP_rcx_patterns.rules \
	    EXTRACT_SPEF=$(COMPARE_DIR)/nominal.spef openroad -exit -no_splash scripts/open_extract.tcl > $(COMPARE_DIR)/extract.log
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(COMPARE_DIR)/nominal.spef > $(COMPARE_DIR)/slow.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(COMPARE_DIR)/nominal.spef > $(COMPARE_DIR)/fast.spef
	@grep -qx '\*C_UNIT 1.12 PF' $(COMPARE_DIR)/slow.spef && grep -qx '\*C_UNIT 0.88 PF' $(COMPARE_DIR)/fast.spef
	$(foreach corner,slow fast,$(call COMPARE_ENV,$(corner)) COMPARE_SPEF=$(COMPARE_DIR)/$(corner).spef COMPARE_PORTS=signoff \
	    COMPARE_OUT=$(COMPARE_DIR)/$(corner)_mended.txt $(PNR_CMD) scripts/timing_compare.tcl > $(COMPARE_DIR)/$(corner)_mended.log && \
	    $(call COMPARE_ENV,$(corner)) COMPARE_SPEF=$(COMPARE_DIR)/$(corner)_router.spef COMPARE_EXTRACTION=router COMPARE_PORTS=flow \
	    COMPARE_OUT=$(COMPARE_DIR)/$(corner)_before.txt $(PNR_CMD) scripts/timing_compare.tcl > $(COMPARE_DIR)/$(corner)_before.log && ) true
	@cat $(COMPARE_DIR)/*_mended.txt $(COMPARE_DIR)/*_before.txt | grep -v '^differs'

# release 2.1: the map-store fix, as patches applied after release 1.1's, and a functional ECO on the
# grade's routed layout
.PHONY: map_fix_src map_fix_synth
MAP_FIX := $(BUILD)/map_fix
MAP_FIX_SRC := $(MAP_FIX)/src
MAP_FIX_PATCHES := $(MIN_EDGES_PATCHES) eco/map_fix/rtl.patch $(wildcard eco/map_fix/tb.patch)

$(STAMPS)/map_fix_src.sum: FORCE
	$(call sum,map_fix_src,$(MAP_FIX_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv),patch -p1)

$(MAP_FIX_SRC)/files.f: $(STAMPS)/map_fix_src.sum
	@rm -rf $(MAP_FIX_SRC) && mkdir -p $(MAP_FIX_SRC)
	cp -r rtl tb $(MAP_FIX_SRC)/
	for patch in $(MAP_FIX_PATCHES); do patch -d $(MAP_FIX_SRC) -p1 --no-backup-if-mismatch --batch < $$patch; done
	sed -e 's|#.*||' -e 's|//.*||' -e '/^ *$$/d' -e 's|^ *rtl/|$(MAP_FIX_SRC)/rtl/|' $(RTL_FILELIST) > $@

map_fix_src: $(MAP_FIX_SRC)/files.f

# synthesis of the patched RTL with the grade's settings: the period, the updated kit and its cells
map_fix_synth: map_fix_src kit_update
	$(GRADE_MAKE) BUILD=$(MAP_FIX) RTL_FILELIST=$(MAP_FIX_SRC)/files.f synth

# the netlist patch: the changed registers' cones from the new synthesis, with their leaves in the grade
MAP_FIX_REGISTERS := u_map_input.claimed[0] u_map_input.claimed[1] u_map_input.map_ready
MAP_FIX_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
$(STAMPS)/map_fix_patch.sum: $(MAP_FIX)/synth/$(TOP).v $(GRADE)/final/$(TOP).def FORCE
	$(call sum,map_fix_patch,$(MAP_FIX)/synth/$(TOP).v $(GRADE)/synth/$(TOP).v $(GRADE)/final/$(TOP).v eco/map_fix/make_patch.py \
	    eco/min_edges/netlist.py $(MAP_FIX_LIBS),python3 $(MAP_FIX_REGISTERS))

$(MAP_FIX)/patch.tcl: $(STAMPS)/map_fix_patch.sum
	python3 eco/map_fix/make_patch.py $(MAP_FIX)/synth/$(TOP).v --before $(GRADE)/synth/$(TOP).v --layout $(GRADE)/final/$(TOP).v \
	    $(addprefix --lib ,$(MAP_FIX_LIBS)) $(addprefix --register ,$(MAP_FIX_REGISTERS)) --tcl $@ --report $(MAP_FIX)/patch.rpt

# the spare clusters' places, from the grade's layout
$(STAMPS)/map_fix_plan.sum: $(GRADE)/final/$(TOP).def FORCE
	$(call sum,map_fix_plan,$(GRADE)/final/$(TOP).def eco/map_fix/plan_spares.py $(KIT)/lef/sg13g2_stdcell.lef,python3)

$(MAP_FIX)/spare_plan.csv: $(STAMPS)/map_fix_plan.sum
	python3 eco/map_fix/plan_spares.py $(GRADE)/final/$(TOP).def --lef $(KIT)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --out $@ | tee $(LOGS)/map_fix_plan.log

# the functional ECO on the grade's routed layout, which it only reads
MAP_FIX_ENV := FLOW_SETTINGS=flow/grade140.tcl KIT_VIEWS=$(GRADE_KIT) CLK_PERIOD=$(GRADE_PERIOD)
$(STAMPS)/map_fix_eco.sum: $(MAP_FIX)/patch.tcl $(MAP_FIX)/spare_plan.csv FORCE
	$(call sum,map_fix_eco,$(GRADE)/final/$(TOP).def $(MAP_FIX)/patch.tcl $(MAP_FIX)/spare_plan.csv eco/map_fix/eco.tcl \
	    flow/grade140.tcl scripts/open_extract.tcl $(KIT_FILES) $(FLOW_FILES) $(SHIFT_SDC) $(TOOL_FILES),$(PNR_CMD) $(TOOL_VERSIONS))

$(MAP_FIX)/eco/$(TOP).def: $(STAMPS)/map_fix_eco.sum
	@rm -rf $(MAP_FIX)/eco && mkdir -p $(MAP_FIX)/eco
	$(call timed,map_fix_eco,$(MAP_FIX_ENV) $(PNR_CMD) eco/map_fix/eco.tcl)

$(MAP_FIX)/eco/$(TOP).gds: $(MAP_FIX)/eco/$(TOP).def
	$(call timed,map_fix_stream,python3 scripts/stream_gds.py $< $@ --top $(TOP) \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(abspath $(KIT))/lef/sg13g2_tech.lef --lef $(abspath $(KIT))/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    --cells $(PLATFORM)/gds/sg13g2_stdcell.gds --cells $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	    --allow-empty '$(GDS_EMPTY)')

.PHONY: map_fix map_fix_patch
map_fix_patch: map_fix_synth grade
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MAP_FIX)/patch.tcl $(MAP_FIX)/spare_plan.csv
map_fix: map_fix_patch
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MAP_FIX)/eco/$(TOP).gds

# release 2.1's testbench runs and unit test
include eco/map_fix/bench.mk

# the patched RTL's synthesis through the grade's scan stage: the utilisation that the grade's band counts
.PHONY: map_fix_scan map_fix_equiv map_fix_equiv_synth map_fix_signoff map_fix_checks map_fix_probes map_fix_handoff \
    image_map_fix drc_extra_map_fix
map_fix_scan: map_fix_synth
	$(GRADE_MAKE) BUILD=$(MAP_FIX) RTL_FILELIST=$(MAP_FIX_SRC)/files.f scan

# the ECO's netlist against the synthesis of the patched RTL, and that against the RTL, with the spares
# taken out as the listed exception
map_fix_equiv: map_fix
	$(call timed,map_fix_equiv,SPARE_LIST=$(MAP_FIX)/eco/spares.csv $(EQUIV_CMD) $(MAP_FIX)/eco/$(TOP).v \
	    $(MAP_FIX)/synth/$(TOP).v $(MAP_FIX_SRC)/files.f $(MAP_FIX)/synth/stages $(MAP_FIX)/equiv)

map_fix_signoff: map_fix
	signoff run signoff/$(TOP)-map-fix.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/map_fix_signoff.log
	@grep -q '^SIGNOFF PASS' $(LOGS)/map_fix_signoff.log

# the project's checks on release 2.1, the probes that see its spare exceptions fail, its equivalence
# proof, and the new case and unit test on releases 2.0 and 2.1
map_fix_checks: map_fix map_fix_scan
	status=0; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=map_fix RTL_FILELIST=$(MAP_FIX_SRC)/files.f \
	    TB_DIR=$(MAP_FIX_SRC)/tb map_fix_stage_checks || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=map_fix RTL_FILELIST=$(MAP_FIX_SRC)/files.f \
	    TB_DIR=$(MAP_FIX_SRC)/tb map_fix_spare_probes || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) map_fix_equiv map_fix_unit map_fix_unit_on_2_0 \
	    map_fix_case map_fix_case_on_2_0 || status=1; \
	exit $$status

map_fix_probes: map_fix
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=map_fix RTL_FILELIST=$(MAP_FIX_SRC)/files.f \
	    TB_DIR=$(MAP_FIX_SRC)/tb map_fix_spare_probes

# release 2.1's views beside the grade's, its pins compared with the grade's, and the spare list
map_fix_handoff: map_fix
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(BUILD)/handoff_map_fix \
	    HANDOFF_WORK=$(BUILD)/handoff_work_map_fix HANDOFF_SOURCE=$(MAP_FIX)/eco HANDOFF_PINS_FROM=$(GRADE)/final/$(TOP).def \
	    HANDOFF_STAMP=handoff_map_fix CLK_PERIOD=$(GRADE_PERIOD) handoff_views
	cp $(MAP_FIX)/eco/spares.csv $(BUILD)/handoff_map_fix/spares.csv

image_map_fix: map_fix
	LAYOUT_DEF=$(MAP_FIX)/eco/$(TOP).def LAYOUT_IMAGE=$(BUILD)/map_fix.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	convert $(BUILD)/map_fix.png -colors 64 doc/images/map_fix.png

drc_extra_map_fix: CONFIG_NAME = $(TOP)-map-fix
drc_extra_map_fix: map_fix
drc_extra_map_fix:
	@mkdir -p $(DRC_EXTRA)
	sed -e '/^extra_rules *= *false/d' -e '/^name = "$(CONFIG_NAME)"$$/d' -e '/^include *=/a name = "$(CONFIG_NAME)-extra"' \
	    signoff/$(CONFIG_NAME).toml > $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	@! grep -q 'extra_rules' $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	start=$$(date +%s); signoff run $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml --only drc -j $(DRC_JOBS) \
	    --out $(DRC_EXTRA)/$(CONFIG_NAME) 2>&1 | tee $(DRC_EXTRA)/$(CONFIG_NAME).log; \
	    echo "drc with the extra rules: $$(( $$(date +%s) - start )) s" | tee -a $(DRC_EXTRA)/$(CONFIG_NAME).log
	@grep -q '^SIGNOFF PARTIAL' $(DRC_EXTRA)/$(CONFIG_NAME).log && ! grep -qE '^\s*(FAIL|ERROR)\b' $(DRC_EXTRA)/$(CONFIG_NAME).log

# release 2.2: power recovery on the 140 MHz grade, a new layout of release 2.1's RTL with clock gates
# inferred by synthesis, by the grade's stages in a folder of its own
.PHONY: low_power_synth low_power_place low_power_cts low_power_route low_power low_power_gating low_power_gating_synth \
    low_power_gating_probe
LOW_POWER := $(BUILD)/low_power
LOW_POWER_EXCEPT := $(LOW_POWER)/gating_except.txt
GATE_CELL := sg13g2_slgcp_1
GATE_MIN_BITS := 4
GATING_SDC := constraints/hekla_erc_gating.sdc
GATING_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
LOW_POWER_VARS = $(GRADE_VARS) BUILD=$(LOW_POWER) RTL_FILELIST=$(MAP_FIX_SRC)/files.f FLOW_SETTINGS=flow/low_power.tcl \
    SYNTH_SCRIPT=tools/synth_gating.tcl SYNTH_EXTRA_FILES="tools/synth.tcl $(GATING_SDC) $(LOW_POWER_EXCEPT)" \
    SYNTH_EXTRA_WORDS="$(GATE_CELL) $(GATE_MIN_BITS)" SYNTH_GATE_EXCEPT=$(LOW_POWER_EXCEPT) SPARE_PLAN=$(abspath $(MAP_FIX)/spare_plan.csv) \
    FLOW_EXTRA_FILES="flow/spares.tcl $(MAP_FIX)/spare_plan.csv"
LOW_POWER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LOW_POWER_VARS)
export SYNTH_GATE_CELL := $(GATE_CELL)
export SYNTH_GATE_MIN_BITS := $(GATE_MIN_BITS)
export SYNTH_GATE_EXCEPT := $(LOW_POWER_EXCEPT)
export SYNTH_GATING_SDC := $(GATING_SDC)

# the registers that keep the ungated tree, found in release 2.1's synthesis
$(STAMPS)/low_power_except.sum: $(MAP_FIX)/synth/$(TOP).v FORCE
	$(call sum,low_power_except,$(MAP_FIX)/synth/$(TOP).v scripts/gating_sets.py eco/min_edges/netlist.py $(GATING_LIBS),python3)

$(LOW_POWER_EXCEPT): $(STAMPS)/low_power_except.sum
	@mkdir -p $(LOW_POWER)
	python3 scripts/gating_sets.py $(MAP_FIX)/synth/$(TOP).v $(addprefix --lib ,$(GATING_LIBS)) --except $@

low_power_synth: map_fix_synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LOW_POWER_EXCEPT)
	$(LOW_POWER_MAKE) synth
low_power_place: low_power_synth map_fix_patch
	$(LOW_POWER_MAKE) place
low_power_cts: low_power_place
	$(LOW_POWER_MAKE) cts
low_power_route: low_power_cts
	$(LOW_POWER_MAKE) route
low_power: low_power_route
	$(LOW_POWER_MAKE) final

# no register of a kept set behind an inferred gate, in the synthesis and in the layout
low_power_gating_synth: low_power_synth
	@mkdir -p $(LOW_POWER)/reports
	python3 scripts/gating_sets.py $(LOW_POWER)/synth/$(TOP).v $(addprefix --lib ,$(GATING_LIBS)) --check \
	    --report $(LOW_POWER)/reports/gating_synth.txt

low_power_gating: low_power low_power_gating_synth
	python3 scripts/gating_sets.py $(LOW_POWER)/final/$(TOP).v $(addprefix --lib ,$(GATING_LIBS)) --check \
	    --report $(LOW_POWER)/reports/gating_final.txt --gate-list $(LOW_POWER)/reports/clock_gates.csv

# The same synthesis with no register kept off the gates must fail the check.
LOW_POWER_PROBE := $(LOW_POWER)/gating_probe
low_power_gating_probe: low_power_synth
	@rm -rf $(LOW_POWER_PROBE) && mkdir -p $(LOW_POWER_PROBE)
	echo '# nothing kept' > $(LOW_POWER_PROBE)/except.txt
	SYNTH_GATE_EXCEPT=$(LOW_POWER_PROBE)/except.txt SYNTH_TOP=$(TOP) SYNTH_OUT=$(LOW_POWER_PROBE)/synth \
	    SYNTH_FILELIST=$(MAP_FIX_SRC)/files.f SYNTH_SDC=$(FUNC_SDC) CLK_PERIOD=$(GRADE_PERIOD) \
	    SYNTH_CELL_LIB=$(GRADE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib SYNTH_TECH_LEF=$(GRADE_KIT)/lef/sg13g2_tech.lef \
	    SYNTH_CELL_LEF=$(GRADE_KIT)/lef/sg13g2_stdcell.lef $(SYNTH) tools/synth_gating.tcl > $(LOW_POWER_PROBE)/synth.log 2>&1
	! python3 scripts/gating_sets.py $(LOW_POWER_PROBE)/synth/$(TOP).v $(addprefix --lib ,$(GATING_LIBS)) --check \
	    > $(LOW_POWER_PROBE)/check.txt
	grep '^FAIL: .* kept set' $(LOW_POWER_PROBE)/check.txt

# release 2.2's layout netlist against its synthesis, and that against release 2.1's RTL, with the
# synthesis's gating hints and the spares taken out as the listed exception
.PHONY: low_power_equiv low_power_signoff low_power_checks low_power_handoff image_low_power drc_extra_low_power
low_power_equiv: low_power
	$(call timed,low_power_equiv,SPARE_LIST=$(LOW_POWER)/final/spares.csv $(EQUIV_CMD) $(LOW_POWER)/final/$(TOP).v \
	    $(LOW_POWER)/synth/$(TOP).v $(MAP_FIX_SRC)/files.f $(LOW_POWER)/synth/stages $(LOW_POWER)/equiv)

low_power_signoff: low_power map_fix
	signoff run signoff/$(TOP)-low-power.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/low_power_signoff.log
	@grep -q '^SIGNOFF PASS' $(LOGS)/low_power_signoff.log

# the project's checks on release 2.2, the gating exclusions with their probe, the spare probes and the
# equivalence proof
low_power_checks: low_power
	status=0; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=low_power RTL_FILELIST=$(MAP_FIX_SRC)/files.f \
	    TB_DIR=$(MAP_FIX_SRC)/tb low_power_stage_checks || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=low_power RTL_FILELIST=$(MAP_FIX_SRC)/files.f \
	    TB_DIR=$(MAP_FIX_SRC)/tb SPARE_SYNTH_DIR=$(LOW_POWER)/synth map_fix_spare_probes || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) low_power_gating low_power_gating_probe \
	    low_power_equiv || status=1; \
	exit $$status

# release 2.2's views beside release 2.1's, its pins compared with release 2.1's, the spare and gate lists
low_power_handoff: low_power low_power_gating
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(BUILD)/handoff_low_power \
	    HANDOFF_WORK=$(BUILD)/handoff_work_low_power HANDOFF_SOURCE=$(LOW_POWER)/final \
	    HANDOFF_PINS_FROM=$(MAP_FIX)/eco/$(TOP).def HANDOFF_STAMP=handoff_low_power CLK_PERIOD=$(GRADE_PERIOD) handoff_views
	cp $(LOW_POWER)/final/spares.csv $(BUILD)/handoff_low_power/spares.csv
	cp $(LOW_POWER)/reports/clock_gates.csv $(BUILD)/handoff_low_power/clock_gates.csv

image_low_power: low_power
	LAYOUT_DEF=$(LOW_POWER)/final/$(TOP).def LAYOUT_IMAGE=$(BUILD)/low_power.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	convert $(BUILD)/low_power.png -colors 64 doc/images/low_power.png

drc_extra_low_power: CONFIG_NAME = $(TOP)-low-power
drc_extra_low_power: low_power
drc_extra_low_power:
	@mkdir -p $(DRC_EXTRA)
	sed -e '/^extra_rules *= *false/d' -e '/^name = "$(CONFIG_NAME)"$$/d' -e '/^include *=/a name = "$(CONFIG_NAME)-extra"' \
	    signoff/$(CONFIG_NAME).toml > $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	@! grep -q 'extra_rules' $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	start=$$(date +%s); signoff run $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml --only drc -j $(DRC_JOBS) \
	    --out $(DRC_EXTRA)/$(CONFIG_NAME) 2>&1 | tee $(DRC_EXTRA)/$(CONFIG_NAME).log; \
	    echo "drc with the extra rules: $$(( $$(date +%s) - start )) s" | tee -a $(DRC_EXTRA)/$(CONFIG_NAME).log
	@grep -q '^SIGNOFF PARTIAL' $(DRC_EXTRA)/$(CONFIG_NAME).log && ! grep -qE '^\s*(FAIL|ERROR)\b' $(DRC_EXTRA)/$(CONFIG_NAME).log

include eco/snapshot_error/snapshot_error.mk
include flow/compact.mk
include derivative/tile128/tile128.mk

# release 2.2's power before layout: both releases' synthesized netlists on the activity of the workload
# run on release 2.1's RTL (the power reserve's rule)
.PHONY: power_vcd power_estimate_map_fix power_estimate_low_power power_estimates
POWER_EST := $(BUILD)/power_estimate
POWER_VCD := $(POWER_EST)/workload.vcd
power_vcd: map_fix_src
	$(call POWER_VCD_CMD,$(POWER_VCD),$(SIM_GATES) $(CELL_MODELS) $(addprefix $(MAP_FIX_SRC)/rtl/,$(MAP_FIX_MODULES)) \
	    $(MAP_FIX_BENCH) +test=workload +period_ns=$(GRADE_PERIOD))
power_estimate_map_fix: power_vcd map_fix_synth
	$(call POWER_ESTIMATE_CMD,$(MAP_FIX)/synth/$(TOP).v,$(POWER_VCD),$(POWER_EST)/map_fix)
power_estimate_low_power: power_vcd low_power_synth
	$(call POWER_ESTIMATE_CMD,$(LOW_POWER)/synth/$(TOP).v,$(POWER_VCD),$(POWER_EST)/low_power)
power_estimates: power_estimate_map_fix power_estimate_low_power
	@paste $(POWER_EST)/map_fix/summary.txt $(POWER_EST)/low_power/summary.txt
