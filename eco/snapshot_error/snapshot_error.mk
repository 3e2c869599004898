# release 2.3: an ignored SNAPSHOT write answered with an error, as a metal-only ECO on release 2.2's
# routed layout with the spare cells placed there
.PHONY: snapshot_error_src
SNAPSHOT_ERROR := $(BUILD)/snapshot_error
SNAPSHOT_ERROR_SRC := $(SNAPSHOT_ERROR)/src
SNAPSHOT_ERROR_PATCHES := $(MAP_FIX_PATCHES) eco/snapshot_error/rtl.patch eco/snapshot_error/tb.patch

$(STAMPS)/snapshot_error_src.sum: FORCE
	$(call sum,snapshot_error_src,$(SNAPSHOT_ERROR_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv),patch -p1)

$(SNAPSHOT_ERROR_SRC)/files.f: $(STAMPS)/snapshot_error_src.sum
	@rm -rf $(SNAPSHOT_ERROR_SRC) && mkdir -p $(SNAPSHOT_ERROR_SRC)
	cp -r rtl tb $(SNAPSHOT_ERROR_SRC)/
	for patch in $(SNAPSHOT_ERROR_PATCHES); do patch -d $(SNAPSHOT_ERROR_SRC) -p1 --no-backup-if-mismatch --batch < $$patch; done
	sed -e 's|#.*||' -e 's|//.*||' -e '/^ *$$/d' -e 's|^ *rtl/|$(SNAPSHOT_ERROR_SRC)/rtl/|' $(RTL_FILELIST) > $@

snapshot_error_src: $(SNAPSHOT_ERROR_SRC)/files.f

# the changed bench's runs on release 2.3's RTL and netlist, and on release 2.2's RTL
include eco/snapshot_error/bench.mk
include eco/snapshot_error/checks.mk

# synthesis of the patched RTL with release 2.2's gated synthesis: its settings, kept sets, gate cell and
# smallest group; the netlist that sign-off's equivalence compares with the layout
.PHONY: snapshot_error_synth snapshot_error_cones
SNAPSHOT_ERROR_VARS = $(LOW_POWER_VARS) BUILD=$(SNAPSHOT_ERROR) RTL_FILELIST=$(SNAPSHOT_ERROR_SRC)/files.f
snapshot_error_synth: low_power_synth snapshot_error_src
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SNAPSHOT_ERROR_VARS) synth

# registers and outputs whose next state differs between release 2.2's synthesis and the patched one
snapshot_error_cones: snapshot_error_synth
	@mkdir -p $(SNAPSHOT_ERROR)/reports
	python3 eco/snapshot_error/cones.py $(LOW_POWER)/synth/$(TOP).v $(SNAPSHOT_ERROR)/synth/$(TOP).v \
	    $(addprefix --lib ,$(GATING_LIBS)) --report $(SNAPSHOT_ERROR)/reports/cones.rpt

# the metal-only ECO on release 2.2's routed layout, which it only reads
.PHONY: snapshot_error
SNAPSHOT_ERROR_ENV := FLOW_SETTINGS=flow/low_power.tcl KIT_VIEWS=$(GRADE_KIT) CLK_PERIOD=$(GRADE_PERIOD) \
    SPARE_PLAN=$(abspath $(MAP_FIX)/spare_plan.csv)
$(STAMPS)/snapshot_error_eco.sum: $(LOW_POWER)/final/$(TOP).def FORCE
	$(call sum,snapshot_error_eco,$(LOW_POWER)/final/$(TOP).def $(LOW_POWER)/final/spares.csv eco/snapshot_error/eco.tcl \
	    flow/low_power.tcl flow/grade140.tcl scripts/open_extract.tcl $(KIT_FILES) $(FLOW_FILES) $(SHIFT_SDC) $(TOOL_FILES),$(PNR_CMD) \
	    $(TOOL_VERSIONS))

$(SNAPSHOT_ERROR)/eco/$(TOP).def: $(STAMPS)/snapshot_error_eco.sum
	@rm -rf $(SNAPSHOT_ERROR)/eco && mkdir -p $(SNAPSHOT_ERROR)/eco
	$(call timed,snapshot_error_eco,$(SNAPSHOT_ERROR_ENV) $(PNR_CMD) eco/snapshot_error/eco.tcl)

$(SNAPSHOT_ERROR)/eco/$(TOP).gds: $(SNAPSHOT_ERROR)/eco/$(TOP).def
	$(call timed,snapshot_error_stream,python3 scripts/stream_gds.py $< $@ --top $(TOP) \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(abspath $(KIT))/lef/sg13g2_tech.lef --lef $(abspath $(KIT))/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    --cells $(PLATFORM)/gds/sg13g2_stdcell.gds --cells $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	    --allow-empty '$(GDS_EMPTY)')

snapshot_error: low_power snapshot_error_synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SNAPSHOT_ERROR)/eco/$(TOP).gds

# release 2.3's layout netlist against the patched RTL's synthesis, and that against the RTL, with the
# synthesis's gating hints and the shortened spare list
.PHONY: snapshot_error_equiv snapshot_error_gating snapshot_error_signoff snapshot_error_checks snapshot_error_handoff \
    image_snapshot_error drc_extra_snapshot_error
snapshot_error_equiv: snapshot_error
	$(call timed,snapshot_error_equiv,SPARE_LIST=$(SNAPSHOT_ERROR)/eco/spares.csv $(EQUIV_CMD) $(SNAPSHOT_ERROR)/eco/$(TOP).v \
	    $(SNAPSHOT_ERROR)/synth/$(TOP).v $(SNAPSHOT_ERROR_SRC)/files.f $(SNAPSHOT_ERROR)/synth/stages $(SNAPSHOT_ERROR)/equiv)

# no register of a kept set behind an inferred gate, and release 2.2's gate list
snapshot_error_gating: snapshot_error
	@mkdir -p $(SNAPSHOT_ERROR)/reports
	python3 scripts/gating_sets.py $(SNAPSHOT_ERROR)/eco/$(TOP).v $(addprefix --lib ,$(GATING_LIBS)) --check \
	    --report $(SNAPSHOT_ERROR)/reports/gating_final.txt --gate-list $(SNAPSHOT_ERROR)/reports/clock_gates.csv
	cmp $(SNAPSHOT_ERROR)/reports/clock_gates.csv $(LOW_POWER)/reports/clock_gates.csv

snapshot_error_signoff: snapshot_error low_power
	signoff run signoff/$(TOP)-snapshot-error.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/snapshot_error_signoff.log
	@grep -q '^SIGNOFF PASS' $(LOGS)/snapshot_error_signoff.log

# the project's checks on release 2.3, the spare probes with the shortened list, the gating exclusions,
# the changed bench on the layout netlist, the changed layers and the equivalence proof
snapshot_error_checks: snapshot_error
	status=0; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=snapshot_error RTL_FILELIST=$(SNAPSHOT_ERROR_SRC)/files.f \
	    TB_DIR=$(SNAPSHOT_ERROR_SRC)/tb snapshot_error_stage_checks || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=snapshot_error RTL_FILELIST=$(SNAPSHOT_ERROR_SRC)/files.f \
	    TB_DIR=$(SNAPSHOT_ERROR_SRC)/tb SPARE_SYNTH_DIR=$(SNAPSHOT_ERROR)/synth map_fix_spare_probes || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) snapshot_error_gating snapshot_error_bench \
	    snapshot_error_bench_netlist snapshot_error_layers snapshot_error_layers_probe snapshot_error_equiv || status=1; \
	exit $$status

# release 2.3's views beside release 2.2's, its pins compared with release 2.2's, the spare and gate lists
snapshot_error_handoff: snapshot_error snapshot_error_gating
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(BUILD)/handoff_snapshot_error \
	    HANDOFF_WORK=$(BUILD)/handoff_work_snapshot_error HANDOFF_SOURCE=$(SNAPSHOT_ERROR)/eco \
	    HANDOFF_PINS_FROM=$(LOW_POWER)/final/$(TOP).def HANDOFF_STAMP=handoff_snapshot_error CLK_PERIOD=$(GRADE_PERIOD) handoff_views
	cp $(SNAPSHOT_ERROR)/eco/spares.csv $(BUILD)/handoff_snapshot_error/spares.csv
	cp $(SNAPSHOT_ERROR)/reports/clock_gates.csv $(BUILD)/handoff_snapshot_error/clock_gates.csv

# the whole layout beside the changed area: the used spares in red, the two flip-flops in grey and the
# changed nets' wires by layer (Metal1 blue, Metal2 green, Metal3 orange, Metal4 purple)
SNAPSHOT_ERROR_AREA := 650 0 990 215
SNAPSHOT_ERROR_NETS := _20172_ _20175_ _20176_ net12 net189 net24 snapshot_busy_n snapshot_busy_write snapshot_error_n \
    snapshot_error_next snapshot_set_gated snapshot_write_n u_counters.request u_counters.u_acknowledge_sync.q
SNAPSHOT_ERROR_SPARES := spare_c11_nor2 spare_c11_aoi21 spare_c11_inv spare_c11_mux2 spare_c12_nand2 spare_c12_nor2
image_snapshot_error: snapshot_error
	LAYOUT_DEF=$(SNAPSHOT_ERROR)/eco/$(TOP).def LAYOUT_IMAGE=$(BUILD)/snapshot_error.png IMAGE_WIDTH=560 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl
	python3 scripts/changed_area_image.py $(SNAPSHOT_ERROR)/eco/$(TOP).def --lef $(abspath $(KIT))/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --area $(SNAPSHOT_ERROR_AREA) --scale 1.65 \
	    $(addprefix --net ,$(SNAPSHOT_ERROR_NETS)) $(addprefix --cell ,$(SNAPSHOT_ERROR_SPARES)) \
	    --mark 'u_apb_regs.pslverr$$_SDFF_PP0_' --mark 'u_counters.request$$_DFFE_PP0P_' --out $(BUILD)/snapshot_error_area.png
	convert $(BUILD)/snapshot_error.png $(BUILD)/snapshot_error_area.png -background white -gravity center +append \
	    -colors 64 doc/images/snapshot_error.png

drc_extra_snapshot_error: CONFIG_NAME = $(TOP)-snapshot-error
drc_extra_snapshot_error: snapshot_error
	@mkdir -p $(DRC_EXTRA)
	sed -e '/^extra_rules *= *false/d' -e '/^name = "$(CONFIG_NAME)"$$/d' -e '/^include *=/a name = "$(CONFIG_NAME)-extra"' \
	    signoff/$(CONFIG_NAME).toml > $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	@! grep -q 'extra_rules' $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	start=$$(date +%s); signoff run $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml --only drc -j $(DRC_JOBS) \
	    --out $(DRC_EXTRA)/$(CONFIG_NAME) 2>&1 | tee $(DRC_EXTRA)/$(CONFIG_NAME).log; \
	    echo "drc with the extra rules: $$(( $$(date +%s) - start )) s" | tee -a $(DRC_EXTRA)/$(CONFIG_NAME).log
	@grep -q '^SIGNOFF PARTIAL' $(DRC_EXTRA)/$(CONFIG_NAME).log && ! grep -qE '^\s*(FAIL|ERROR)\b' $(DRC_EXTRA)/$(CONFIG_NAME).log
