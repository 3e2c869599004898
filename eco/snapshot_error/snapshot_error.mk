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
