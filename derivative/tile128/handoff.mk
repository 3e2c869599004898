# release 4.0's views with its spare and gate lists, from the rectangle's scripts with the 1024 x 64 macro
# The hand-off reads the layout as it stands and never rebuilds it. Its logs go beside its constraints.
.PHONY: tile128_handoff tile128_models tile128_models_probe
TILE128_HANDOFF := $(BUILD)/handoff_tile128
TILE128_HANDOFF_WORK := $(BUILD)/handoff_work_tile128

tile128_handoff: tile128_gating $(TILE128)/reports/spares.csv
	@for view in def odb gds; do \
	    test -f $(TILE128)/final/$(TOP).$$view || { echo "$@: no $(TILE128)/final/$(TOP).$$view"; exit 1; }; done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(TILE128_HANDOFF) HANDOFF_WORK=$(TILE128_HANDOFF_WORK) \
	    HANDOFF_SOURCE=$(TILE128)/final HANDOFF_PINS_FROM= HANDOFF_STAMP=handoff_tile128 HANDOFF_SCRIPT=flow/handoff_tile128.tcl \
	    HANDOFF_PIN_ORDER=scripts/pin_order_rectangle.py \
	    HANDOFF_EXTRA_FILES="flow/handoff_sram_1024.tcl flow/handoff_rectangle.tcl flow/model_check_tile128.tcl scripts/model_check.tcl" \
	    MODEL_CHECK_SCRIPT=flow/model_check_tile128.tcl LOGS=$(TILE128_HANDOFF_WORK) CLK_PERIOD=$(TILE128_PERIOD) handoff_views
	cp $(TILE128)/reports/spares.csv $(TILE128_HANDOFF)/spares.csv
	cp $(TILE128)/reports/clock_gates.csv $(TILE128_HANDOFF)/clock_gates.csv

# its timing models against release 3.0's, port by port, in every corner and mode
# MIN_EDGES takes apb_pwdata[11], which release 3.0 leaves unread, so its setup and hold arcs are new.
TILE128_NEW_ARCS := --new-arc 'apb_pwdata[11]:setup:pclk' --new-arc 'apb_pwdata[11]:hold:pclk'
TILE128_MODEL_REPORTS := $(foreach corner,slow typ fast,$(TILE128)/reports/models_$(corner).txt \
    $(TILE128)/reports/models_$(corner)_shift.txt)

$(TILE128_MODEL_REPORTS): $(TILE128)/reports/models_%.txt: $(TILE128_HANDOFF)/$(TOP)_%.lib \
    $(BUILD)/handoff_compact/$(TOP)_%.lib scripts/compare_models.py
	python3 scripts/compare_models.py $(word 2,$^) $< $(TILE128_NEW_ARCS) --out $@

tile128_models: tile128_handoff
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE128_MODEL_REPORTS)

# The probe cuts a copy of the slow model in half, and passes only when the comparison fails on it.
TILE128_MODELS_PROBE := $(TILE128)/reports/models_probe
tile128_models_probe:
	@rm -rf $(TILE128_MODELS_PROBE) && mkdir -p $(TILE128_MODELS_PROBE)
	head -c $$(( $$(wc -c < $(TILE128_HANDOFF)/$(TOP)_slow.lib) / 2 )) $(TILE128_HANDOFF)/$(TOP)_slow.lib \
	    > $(TILE128_MODELS_PROBE)/truncated.lib
	if python3 scripts/compare_models.py $(BUILD)/handoff_compact/$(TOP)_slow.lib $(TILE128_MODELS_PROBE)/truncated.lib $(TILE128_NEW_ARCS) \
	    > $(TILE128_MODELS_PROBE)/truncated.log 2>&1; then echo "$@: the comparison passes on a truncated model"; exit 1; fi
	@grep 'truncated?' $(TILE128_MODELS_PROBE)/truncated.log
	@echo "$@: passes, the comparison fails on a truncated model"
