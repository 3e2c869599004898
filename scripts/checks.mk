# project checks that sign-off does not make, on the stage in STAGE
STAGE ?= final
UPDATED_VIEWS := $(BUILD)/kit_update
ifeq ($(STAGE),eco)
STAGE_NETLIST ?= $(BUILD)/eco/$(TOP).v
STAGE_DEF ?= $(BUILD)/eco/$(TOP).def
STAGE_LAYOUT ?= $(BUILD)/eco/$(TOP).gds
TECH_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_tech.lef
CELL_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_stdcell.lef
CURRENT_DIR ?= $(BUILD)/signoff/$(TOP)-eco/ir
CLOCK_VIEWS ?= CLOCK_TECH_LEF=$(TECH_LEF) CLOCK_CELL_LEF=$(CELL_LEF) \
    CLOCK_CELL_LIB=$(UPDATED_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLOCK_RULES=$(UPDATED_VIEWS)/IHP_rcx_patterns.rules
else ifeq ($(STAGE),min_edges)
STAGE_NETLIST ?= $(BUILD)/min_edges/eco/$(TOP).v
STAGE_DEF ?= $(BUILD)/min_edges/eco/$(TOP).def
STAGE_LAYOUT ?= $(BUILD)/min_edges/eco/$(TOP).gds
TECH_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_tech.lef
CELL_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_stdcell.lef
CURRENT_DIR ?= $(BUILD)/signoff/$(TOP)-min-edges/ir
CLOCK_VIEWS ?= CLOCK_TECH_LEF=$(TECH_LEF) CLOCK_CELL_LEF=$(CELL_LEF) \
    CLOCK_CELL_LIB=$(UPDATED_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLOCK_RULES=$(UPDATED_VIEWS)/IHP_rcx_patterns.rules
else ifeq ($(STAGE),grade140)
STAGE_NETLIST ?= $(BUILD)/grade140/final/$(TOP).v
STAGE_DEF ?= $(BUILD)/grade140/final/$(TOP).def
STAGE_LAYOUT ?= $(BUILD)/grade140/final/$(TOP).gds
TECH_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_tech.lef
CELL_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_stdcell.lef
CURRENT_DIR ?= $(BUILD)/signoff/$(TOP)-140/ir
UTILISATION_DEF ?= $(BUILD)/grade140/2_scan.def
UTILISATION_BAND ?= 52 56
CLOCK_VIEWS ?= CLOCK_TECH_LEF=$(TECH_LEF) CLOCK_CELL_LEF=$(CELL_LEF) CLOCK_LEAD_RANGE="0.6 1.2" CLK_PERIOD=7.142 \
    CLOCK_CELL_LIB=$(UPDATED_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLOCK_RULES=$(UPDATED_VIEWS)/IHP_rcx_patterns.rules
else ifeq ($(STAGE),map_fix)
STAGE_NETLIST ?= $(BUILD)/map_fix/eco/$(TOP).v
STAGE_DEF ?= $(BUILD)/map_fix/eco/$(TOP).def
STAGE_LAYOUT ?= $(BUILD)/map_fix/eco/$(TOP).gds
TECH_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_tech.lef
CELL_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_stdcell.lef
CURRENT_DIR ?= $(BUILD)/signoff/$(TOP)-map-fix/ir
# The band holds synthesized cells at scan area and macros, as the grade's scan stage has them. The
# patched RTL's synthesis on the grade's floorplan, after the scan swap, is that stage for release 2.1:
# it holds the fix, and no spare, since the ECO places those.
UTILISATION_DEF ?= $(BUILD)/map_fix/2_scan.def
UTILISATION_BAND ?= 52 56
CLOCK_VIEWS ?= CLOCK_TECH_LEF=$(TECH_LEF) CLOCK_CELL_LEF=$(CELL_LEF) CLOCK_LEAD_RANGE="0.6 1.2" CLK_PERIOD=7.142 \
    CLOCK_CELL_LIB=$(UPDATED_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLOCK_RULES=$(UPDATED_VIEWS)/IHP_rcx_patterns.rules
SPARE_LIST ?= $(BUILD)/map_fix/eco/spares.csv
FLOORPLAN_VIEWS ?= FLOW_SETTINGS=flow/grade140.tcl KIT_VIEWS=$(abspath $(UPDATED_VIEWS))
SPARE_SYNTH_DIR ?= $(BUILD)/map_fix/synth
else ifeq ($(STAGE),low_power)
STAGE_NETLIST ?= $(BUILD)/low_power/final/$(TOP).v
STAGE_DEF ?= $(BUILD)/low_power/final/$(TOP).def
STAGE_LAYOUT ?= $(BUILD)/low_power/final/$(TOP).gds
TECH_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_tech.lef
CELL_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_stdcell.lef
CURRENT_DIR ?= $(BUILD)/signoff/$(TOP)-low-power/ir
# Release 2.2 has its own band, since removing the enable multiplexers lowers the area in the grade's
# outline.
UTILISATION_DEF ?= $(BUILD)/low_power/2_scan.def
UTILISATION_BAND ?= 50 54
CLOCK_VIEWS ?= CLOCK_TECH_LEF=$(TECH_LEF) CLOCK_CELL_LEF=$(CELL_LEF) CLOCK_LEAD_RANGE="0.6 1.2" CLK_PERIOD=7.142 \
    CLOCK_CELL_LIB=$(UPDATED_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLOCK_RULES=$(UPDATED_VIEWS)/IHP_rcx_patterns.rules
SPARE_LIST ?= $(BUILD)/low_power/final/spares.csv
FLOORPLAN_VIEWS ?= FLOW_SETTINGS=flow/low_power.tcl KIT_VIEWS=$(abspath $(UPDATED_VIEWS)) SPARE_PLAN=$(abspath $(BUILD)/map_fix/spare_plan.csv)
else ifeq ($(STAGE),snapshot_error)
STAGE_NETLIST ?= $(BUILD)/snapshot_error/eco/$(TOP).v
STAGE_DEF ?= $(BUILD)/snapshot_error/eco/$(TOP).def
STAGE_LAYOUT ?= $(BUILD)/snapshot_error/eco/$(TOP).gds
TECH_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_tech.lef
CELL_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_stdcell.lef
CURRENT_DIR ?= $(BUILD)/signoff/$(TOP)-snapshot-error/ir
# Release 2.3 joins spares that release 2.2 placed and changes no cell, so its cell area is release
# 2.2's and the band is read on release 2.2's scan stage.
UTILISATION_DEF ?= $(BUILD)/low_power/2_scan.def
UTILISATION_BAND ?= 50 54
CLOCK_VIEWS ?= CLOCK_TECH_LEF=$(TECH_LEF) CLOCK_CELL_LEF=$(CELL_LEF) CLOCK_LEAD_RANGE="0.6 1.2" CLK_PERIOD=7.142 \
    CLOCK_CELL_LIB=$(UPDATED_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLOCK_RULES=$(UPDATED_VIEWS)/IHP_rcx_patterns.rules
SPARE_LIST ?= $(BUILD)/snapshot_error/eco/spares.csv
FLOORPLAN_VIEWS ?= FLOW_SETTINGS=flow/low_power.tcl KIT_VIEWS=$(abspath $(UPDATED_VIEWS)) SPARE_PLAN=$(abspath $(BUILD)/map_fix/spare_plan.csv)
else ifeq ($(STAGE),compact)
STAGE_NETLIST ?= $(BUILD)/compact/final/$(TOP).v
STAGE_DEF ?= $(BUILD)/compact/final/$(TOP).def
STAGE_LAYOUT ?= $(BUILD)/compact/final/$(TOP).gds
TECH_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_tech.lef
CELL_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_stdcell.lef
CURRENT_DIR ?= $(BUILD)/signoff/$(TOP)-compact/ir
# Release 3.0 sizes its rectangle for 64% from release 2.3's netlist, so the band is read on its own scan
# stage.
UTILISATION_DEF ?= $(BUILD)/compact/2_scan.def
UTILISATION_BAND ?= 63.4 66
CLOCK_VIEWS ?= CLOCK_TECH_LEF=$(TECH_LEF) CLOCK_CELL_LEF=$(CELL_LEF) CLOCK_LEAD_RANGE="0.6 1.2" CLK_PERIOD=7.142 \
    CLOCK_CELL_LIB=$(UPDATED_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLOCK_RULES=$(UPDATED_VIEWS)/IHP_rcx_patterns.rules
SPARE_LIST ?= $(BUILD)/compact/final/spares.csv
FLOORPLAN_VIEWS ?= FLOW_SETTINGS=flow/compact.tcl KIT_VIEWS=$(abspath $(UPDATED_VIEWS)) SPARE_PLAN=$(abspath $(BUILD)/compact/spare_plan.csv)
SPARE_SYNTH_DIR ?= $(BUILD)/snapshot_error/synth
else ifeq ($(STAGE),tile128)
STAGE_NETLIST ?= $(BUILD)/tile128/final/$(TOP).v
STAGE_DEF ?= $(BUILD)/tile128/final/$(TOP).def
STAGE_LAYOUT ?= $(BUILD)/tile128/final/$(TOP).gds
TECH_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_tech.lef
CELL_LEF ?= $(UPDATED_VIEWS)/lef/sg13g2_stdcell.lef
SRAM_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
SRAM_MODEL ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
CURRENT_DIR ?= $(BUILD)/signoff/$(TOP)-tile128/ir
# Release 4.0 sizes its rectangle for 64% from its own gated synthesis, so the band is read on its own
# scan stage.
UTILISATION_DEF ?= $(BUILD)/tile128/2_scan.def
UTILISATION_BAND ?= 63.4 66
CLOCK_VIEWS ?= CLOCK_TECH_LEF=$(TECH_LEF) CLOCK_CELL_LEF=$(CELL_LEF) CLOCK_LEAD_RANGE="0.6 1.2" \
    CLOCK_SRAM=RM_IHPSG13_1P_1024x64_c2_bm_bist \
    CLOCK_CELL_LIB=$(UPDATED_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLOCK_RULES=$(UPDATED_VIEWS)/IHP_rcx_patterns.rules
SPARE_LIST ?= $(BUILD)/tile128/final/spares.csv
FLOORPLAN_VIEWS ?= FLOW_SETTINGS=flow/tile128.tcl KIT_VIEWS=$(abspath $(UPDATED_VIEWS)) SPARE_PLAN=$(abspath $(BUILD)/tile128/spare_plan.csv)
SPARE_SYNTH_DIR ?= $(BUILD)/tile128/synth
else ifeq ($(STAGE),final)
STAGE_NETLIST ?= $(BUILD)/final/$(TOP).v
STAGE_DEF ?= $(BUILD)/final/$(TOP).def
STAGE_LAYOUT ?= $(BUILD)/final/$(TOP).gds
else
STAGE_NETLIST ?= $(BUILD)/$(STAGE).v
STAGE_DEF ?= $(BUILD)/$(STAGE).def
STAGE_LAYOUT ?= $(STAGE_DEF)
endif
CHECK_DIR ?= $(BUILD)/checks/$(STAGE)
TB_DIR ?= tb
PYTHON_EXE ?= python3

# views
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF ?= $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF ?= $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF ?= $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODEL ?= $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CELL_MODELS ?= $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_MODEL)

# inputs fixed by their own stage
UTILISATION_DEF ?= $(BUILD)/2_scan.def
UTILISATION_BAND ?= 51 53
CURRENT_DIR ?= $(BUILD)/signoff/$(TOP)/ir
SPARE_LIST ?=
SPARE_DISTANCE ?= 150

OWN_CHECKS := check_scan check_reset check_tm2_spacing check_current_density check_utilisation
# The ECO leaves the RTL and the floorplan as they were, and changes cells, wires and the clock's loads.
ECO_CHECKS := check_scan check_reset_netlist check_tm2_spacing check_current_density check_clock
# Release 1.1 changes the RTL and the testbench as well, so the reset check runs on both.
MIN_EDGES_CHECKS := check_scan check_reset_rtl check_reset_netlist check_tm2_spacing check_current_density check_clock
# The grade is a new layout of release 1.1's RTL, so it gets every check, with its own utilisation band.
GRADE_CHECKS := check_scan check_reset_rtl check_reset_netlist check_tm2_spacing check_current_density check_utilisation \
    check_clock
# Release 2.1 changes the RTL and the layout of the grade and adds spare cells, whose spacing is checked too.
MAP_FIX_CHECKS := check_scan check_reset_rtl check_reset_netlist check_tm2_spacing check_current_density check_utilisation \
    check_clock check_spare_spacing
# Release 2.2 is a new layout of release 2.1's RTL with inferred clock gates and spares placed again, and
# its scan shift must fail with one gate's SCE tied low.
LOW_POWER_CHECKS := check_scan check_reset_rtl check_reset_netlist check_tm2_spacing check_current_density \
    check_utilisation check_clock check_spare_spacing check_scan_gate_probe
# Release 2.3 changes the RTL and joins six spares in metal, so it gets release 2.2's checks with the
# spacing measured to complete clusters.
SNAPSHOT_ERROR_CHECKS := $(LOW_POWER_CHECKS)
# Release 3.0 lays release 2.3's netlist out anew with release 2.2's gating and its own spares.
COMPACT_CHECKS := $(LOW_POWER_CHECKS)
# Release 4.0 is a new RTL, synthesis and layout with release 2.2's gating and its own spares.
TILE128_CHECKS := $(LOW_POWER_CHECKS)
SPARE_PROBES := check_spare_spacing_probe check_scan_spare_probe check_floorplan_spare_probe equiv_spare_probe
.PHONY: own_checks eco_checks min_edges_stage_checks grade_stage_checks map_fix_stage_checks map_fix_spare_probes \
    low_power_stage_checks snapshot_error_stage_checks compact_stage_checks tile128_stage_checks check_scan_gate_probe $(OWN_CHECKS) check_reset_rtl check_reset_netlist check_clock check_spare_spacing $(SPARE_PROBES)

# Every check runs even when one fails, and the call fails if any did.
own_checks:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=final $(OWN_CHECKS)

eco_checks:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=eco $(ECO_CHECKS)

min_edges_stage_checks: $(MIN_EDGES_CHECKS)

grade_stage_checks: $(GRADE_CHECKS)

map_fix_stage_checks: $(MAP_FIX_CHECKS)

map_fix_spare_probes: $(SPARE_PROBES)

low_power_stage_checks: $(LOW_POWER_CHECKS)

snapshot_error_stage_checks: $(SNAPSHOT_ERROR_CHECKS)

compact_stage_checks: $(COMPACT_CHECKS)

tile128_stage_checks: $(TILE128_CHECKS)

# scan shift through all eight chains
check_scan:
	@mkdir -p $(CHECK_DIR)
	scripts/scan_chains.py $(STAGE_NETLIST) $(if $(SPARE_LIST),--spares $(SPARE_LIST)) --plusargs $(CHECK_DIR)/scan.args \
	    | tee $(CHECK_DIR)/scan_chains.log
	$(call SIM_RUN,hekla_scan_tb,$(SIM_GATES) $(CELL_MODELS) $(STAGE_NETLIST) $(TB_DIR)/hekla_scan_tb.sv \
	    $$(cat $(CHECK_DIR)/scan.args)) 2>&1 | tee $(CHECK_DIR)/scan.log
	@grep -q '^SCAN PASS' $(CHECK_DIR)/scan.log

# The same shift with the first inferred gate's SCE tied low must fail: its flip-flops then shift only
# where the functional enable happens to be high.
check_scan_gate_probe: check_scan
	awk 'BEGIN { RS = ";"; ORS = ";" } !done && /sg13g2_slgcp_1 [^(]*clockgate/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); \
	    done = 1; print > "/dev/stderr" } { print }' $(STAGE_NETLIST) > $(CHECK_DIR)/scan_gate_probe.v 2> $(CHECK_DIR)/scan_gate_probe.gate
	@grep -q "SCE(1'b0)" $(CHECK_DIR)/scan_gate_probe.gate || { echo "$@: no inferred gate in $(STAGE_NETLIST)"; exit 1; }
	$(call SIM_RUN,hekla_scan_tb,$(SIM_GATES) $(CELL_MODELS) $(CHECK_DIR)/scan_gate_probe.v $(TB_DIR)/hekla_scan_tb.sv \
	    $$(cat $(CHECK_DIR)/scan.args)) > $(CHECK_DIR)/scan_gate_probe.log 2>&1 || true
	@! grep -q '^SCAN PASS' $(CHECK_DIR)/scan_gate_probe.log || { echo "$@: the shift passes with an SCE tied low"; exit 1; }
	@grep -q 'SCAN FAIL' $(CHECK_DIR)/scan_gate_probe.log || { echo "$@: the shift did not end in SCAN FAIL"; exit 1; }
	@echo "$@: passes, the shift fails with the SCE of $$(grep -o 'clockgate[^ ]*' $(CHECK_DIR)/scan_gate_probe.gate | head -1) tied low"

# four-state reset on the RTL and on the netlist
check_reset: check_reset_rtl check_reset_netlist

check_reset_rtl:
	@mkdir -p $(CHECK_DIR)
	$(call SIM_RUN,hekla_reset_xcheck_tb,$(SIM_GATES) $(CELL_MODELS) $(RTL_FILES) $(TB_DIR)/hekla_reset_xcheck_tb.sv) \
	    2>&1 | tee $(CHECK_DIR)/reset_rtl.log
	@grep -q '^XCHECK PASS' $(CHECK_DIR)/reset_rtl.log

check_reset_netlist:
	@mkdir -p $(CHECK_DIR)
	@test -r $(STAGE_NETLIST) || { echo "check_reset_netlist: cannot read $(STAGE_NETLIST)"; exit 1; }
	$(call SIM_RUN,hekla_reset_xcheck_tb,$(SIM_GATES) $(CELL_MODELS) $(STAGE_NETLIST) $(TB_DIR)/hekla_reset_xcheck_tb.sv) \
	    2>&1 | tee $(CHECK_DIR)/reset_netlist.log
	@grep -q '^XCHECK PASS' $(CHECK_DIR)/reset_netlist.log

# layout rules and limits
check_tm2_spacing:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(STAGE_LAYOUT) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    2>&1 | tee $(CHECK_DIR)/tm2_spacing.log

check_current_density:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_current_density.py $(STAGE_DEF) $(CURRENT_DIR) \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) 2>&1 | tee $(CHECK_DIR)/current_density.log

check_utilisation:
	@mkdir -p $(CHECK_DIR)
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LAYOUT_DEF=$(UTILISATION_DEF) UTILISATION_BAND="$(UTILISATION_BAND)" \
	    openroad -exit -no_splash scripts/check_utilisation.tcl 2>&1 | tee $(CHECK_DIR)/utilisation.log

# clock tree figures: SRAM lead and hold-buffer share
check_clock:
	@mkdir -p $(CHECK_DIR)
	$(CLOCK_VIEWS) LAYOUT_DEF=$(STAGE_DEF) $(PNR_CMD) scripts/clock_report.tcl 2>&1 | tee $(CHECK_DIR)/clock.log
	@grep -q '^clock report: .* passes' $(CHECK_DIR)/clock.log

# spare cells: every standard cell near a cluster, each cluster complete and tied
check_spare_spacing:
	@mkdir -p $(CHECK_DIR)
	@test -n "$(SPARE_LIST)" || { echo "check_spare_spacing: stage $(STAGE) names no spare list"; exit 1; }
	$(PYTHON_EXE) scripts/spare_spacing.py $(STAGE_DEF) $(SPARE_LIST) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --limit $(SPARE_DISTANCE) 2>&1 | tee $(CHECK_DIR)/spare_spacing.log

# Each probe runs a check with one spare taken off the list and passes only if the check then fails for
# that spare. The list without its first spare flip-flop serves the three probes of the exception.
SPARE_PROBE_LIST := $(CHECK_DIR)/spares_less_one_flop.csv
SPARE_PROBE_FLOP = $$(awk -F, '$$3 ~ /^sg13g2_sdf/ { print $$2; exit }' $(SPARE_LIST))

$(SPARE_PROBE_LIST): $(SPARE_LIST)
	@test -n "$(SPARE_LIST)" || { echo "stage $(STAGE) names no spare list"; exit 1; }
	@mkdir -p $(@D)
	awk -F, 'NR == 1 || $$3 !~ /^sg13g2_sdf/ || dropped++' $< > $@
	@! cmp -s $< $@ || { echo "$(SPARE_LIST) lists no spare flip-flop"; exit 1; }

check_spare_spacing_probe:
	@test -n "$(SPARE_LIST)" || { echo "$@: stage $(STAGE) names no spare list"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	if $(PYTHON_EXE) scripts/spare_spacing.py $(STAGE_DEF) $(SPARE_LIST) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --limit $(SPARE_DISTANCE) --drop-worst > $(CHECK_DIR)/spare_spacing_probe.log 2>&1; then \
	    echo "$@: the check passes without the cluster it needs most"; exit 1; fi
	@grep -E '^(drop-worst|FAULT)' $(CHECK_DIR)/spare_spacing_probe.log
	@grep -q '^FAULT .* from the nearest cluster' $(CHECK_DIR)/spare_spacing_probe.log
	@echo "$@: passes, the check fails without that cluster"

check_scan_spare_probe: $(SPARE_PROBE_LIST)
	if scripts/scan_chains.py $(STAGE_NETLIST) --spares $(SPARE_PROBE_LIST) > $(CHECK_DIR)/scan_spare_probe.log 2>&1; then \
	    echo "$@: the check passes with $(SPARE_PROBE_FLOP) off the list"; exit 1; fi
	@grep '^FAULT' $(CHECK_DIR)/scan_spare_probe.log
	@grep -q "^FAULT 1 of .* in no chain, first $(SPARE_PROBE_FLOP)$$" $(CHECK_DIR)/scan_spare_probe.log
	@echo "$@: passes, the check fails with $(SPARE_PROBE_FLOP) off the list"

# The floorplan check runs with the whole list first, so that only the missing spare can fail it after.
check_floorplan_spare_probe: $(SPARE_PROBE_LIST)
	$(FLOORPLAN_VIEWS) SPARE_LIST=$(SPARE_LIST) LAYOUT_DEF=$(STAGE_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/floorplan_spares.log 2>&1
	if $(FLOORPLAN_VIEWS) SPARE_LIST=$(SPARE_PROBE_LIST) LAYOUT_DEF=$(STAGE_DEF) openroad -exit -no_splash \
	    scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_spare_probe.log 2>&1; then \
	    echo "$@: the check passes with $(SPARE_PROBE_FLOP) off the list"; exit 1; fi
	@grep '^FAULT' $(CHECK_DIR)/floorplan_spare_probe.log
	@grep -q '^FAULT [0-9]* of [0-9]* scan flops are in a chain' $(CHECK_DIR)/floorplan_spare_probe.log
	@echo "$@: passes, the check fails with $(SPARE_PROBE_FLOP) off the list"

equiv_spare_probe: $(SPARE_PROBE_LIST)
	if SPARE_LIST=$(SPARE_PROBE_LIST) $(EQUIV_CMD) $(STAGE_NETLIST) $(SPARE_SYNTH_DIR)/$(TOP).v $(RTL_FILELIST) \
	    $(SPARE_SYNTH_DIR)/stages $(CHECK_DIR)/equiv_probe > $(CHECK_DIR)/equiv_spare_probe.log 2>&1; then \
	    echo "$@: the proof passes with $(SPARE_PROBE_FLOP) off the list"; exit 1; fi
	@grep -q "^equiv: layout register $(SPARE_PROBE_FLOP) has no partner" $(CHECK_DIR)/equiv_spare_probe.log
	@echo "$@: passes, the proof fails with $(SPARE_PROBE_FLOP) off the list"
