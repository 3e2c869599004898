# release 2.3: an ignored SNAPSHOT write answered with an error, as a metal-only ECO on release 2.2's
# routed layout with the spare cells placed there
.PHONY: snapshot_error_src
SNAPSHOT_ERROR := $(BUILD)/snapshot_error
SNAPSHOT_ERROR_SRC := $(SNAPSHOT_ERROR)/src
SNAPSHOT_ERROR_PATCHES := $(MAP_FIX_PATCHES) $(wildcard eco/snapshot_error/rtl.patch) eco/snapshot_error/tb.patch

$(STAMPS)/snapshot_error_src.sum: FORCE
	$(call sum,snapshot_error_src,$(SNAPSHOT_ERROR_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv),patch -p1)

$(SNAPSHOT_ERROR_SRC)/files.f: $(STAMPS)/snapshot_error_src.sum
	@rm -rf $(SNAPSHOT_ERROR_SRC) && mkdir -p $(SNAPSHOT_ERROR_SRC)
	cp -r rtl tb $(SNAPSHOT_ERROR_SRC)/
	for patch in $(SNAPSHOT_ERROR_PATCHES); do patch -d $(SNAPSHOT_ERROR_SRC) -p1 --no-backup-if-mismatch --batch < $$patch; done
	sed -e 's|#.*||' -e 's|//.*||' -e '/^ *$$/d' -e 's|^ *rtl/|$(SNAPSHOT_ERROR_SRC)/rtl/|' $(RTL_FILELIST) > $@

snapshot_error_src: $(SNAPSHOT_ERROR_SRC)/files.f

# the changed bench's runs on release 2.3's RTL and netlist, and on release 2.2's RTL
-include eco/snapshot_error/bench.mk
