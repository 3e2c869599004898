# release 4.0: the long-tile derivative, 128 x 128-pixel tiles on six 1024 x 64 macros at the mission's
# period, from release 2.3's sources and the derivative's own patches, in a folder of its own
include tools/tile128.mk

.PHONY: tile128_src tile128_synth tile128_ungated
TILE128 := $(BUILD)/tile128
TILE128_SRC := $(TILE128)/src
TILE128_PERIOD := 8.695
TILE128_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
TILE128_PATCHES := $(SNAPSHOT_ERROR_PATCHES) derivative/tile128/rtl.patch derivative/tile128/tb.patch

$(STAMPS)/tile128_src.sum: FORCE
	$(call sum,tile128_src,$(TILE128_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv),patch -p1)

# the patched list names the 1024 x 64 wrapper
$(TILE128_SRC)/files.f: $(STAMPS)/tile128_src.sum
	@rm -rf $(TILE128_SRC) && mkdir -p $(TILE128_SRC)
	cp -r rtl tb $(TILE128_SRC)/
	for patch in $(TILE128_PATCHES); do patch -d $(TILE128_SRC) -p1 --no-backup-if-mismatch --batch < $$patch; done
	sed -e 's|#.*||' -e 's|//.*||' -e '/^ *$$/d' -e 's|^ *rtl/|$(TILE128_SRC)/rtl/|' $(TILE128_SRC)/rtl/files.f > $@

tile128_src: $(TILE128_SRC)/files.f

# synthesis: release 2.2's gated synthesis (settings, gate cell, smallest group) with the kept sets found
# as release 2.2 found them, in the derivative's own ungated synthesis
TILE128_EXCEPT := $(TILE128)/gating_except.txt
TILE128_GATING_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/$(TILE128_SRAM)_slow_1p08V_125C.lib
TILE128_UNGATED_VARS = $(SNAPSHOT_ERROR_VARS) BUILD=$(TILE128)/ungated RTL_FILELIST=$(TILE128_SRC)/files.f \
    CLK_PERIOD=$(TILE128_PERIOD) SYNTH_SCRIPT=$(TILE128_SYNTH_SCRIPT) SYNTH_BASE_SCRIPT=synth.tcl \
    SYNTH_EXTRA_FILES="$(TILE128_SYNTH_FILES)" SYNTH_EXTRA_WORDS=
TILE128_VARS = $(SNAPSHOT_ERROR_VARS) BUILD=$(TILE128) RTL_FILELIST=$(TILE128_SRC)/files.f CLK_PERIOD=$(TILE128_PERIOD) \
    SYNTH_SCRIPT=$(TILE128_SYNTH_SCRIPT) SYNTH_BASE_SCRIPT=synth_gating.tcl SYNTH_GATE_EXCEPT=$(TILE128_EXCEPT) \
    SYNTH_EXTRA_FILES="$(TILE128_SYNTH_FILES) $(GATING_SDC) $(TILE128_EXCEPT)"

tile128_ungated: tile128_src
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE128_UNGATED_VARS) synth

$(STAMPS)/tile128_except.sum: $(TILE128)/ungated/synth/$(TOP).v FORCE
	$(call sum,tile128_except,$(TILE128)/ungated/synth/$(TOP).v scripts/gating_sets.py eco/min_edges/netlist.py $(TILE128_GATING_LIBS),python3)

$(TILE128_EXCEPT): $(STAMPS)/tile128_except.sum
	python3 scripts/gating_sets.py $(TILE128)/ungated/synth/$(TOP).v $(addprefix --lib ,$(TILE128_GATING_LIBS)) --except $@

tile128_synth: tile128_ungated
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE128_EXCEPT)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE128_VARS) synth

include derivative/tile128/bench.mk
include flow/tile128.mk
include derivative/tile128/checks.mk
include derivative/tile128/handoff.mk

# sign-off of release 4.0, with no frozen layout to compare
.PHONY: tile128_signoff drc_extra_tile128
tile128_signoff: tile128
	signoff run signoff/$(TOP)-tile128.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/tile128_signoff.log
	@grep -q '^SIGNOFF PASS' $(LOGS)/tile128_signoff.log

drc_extra_tile128: CONFIG_NAME = $(TOP)-tile128
drc_extra_tile128: tile128
	@mkdir -p $(DRC_EXTRA)
	sed -e '/^extra_rules *= *false/d' -e '/^name = "$(CONFIG_NAME)"$$/d' -e '/^include *=/a name = "$(CONFIG_NAME)-extra"' \
	    signoff/$(CONFIG_NAME).toml > $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	@! grep -q 'extra_rules' $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml
	start=$$(date +%s); signoff run $(DRC_EXTRA)/$(CONFIG_NAME)-extra.toml --only drc -j $(DRC_JOBS) \
	    --out $(DRC_EXTRA)/$(CONFIG_NAME) 2>&1 | tee $(DRC_EXTRA)/$(CONFIG_NAME).log; \
	    echo "drc with the extra rules: $$(( $$(date +%s) - start )) s" | tee -a $(DRC_EXTRA)/$(CONFIG_NAME).log
	@grep -q '^SIGNOFF PARTIAL' $(DRC_EXTRA)/$(CONFIG_NAME).log && ! grep -qE '^\s*(FAIL|ERROR)\b' $(DRC_EXTRA)/$(CONFIG_NAME).log
