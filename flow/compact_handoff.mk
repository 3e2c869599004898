# release 3.0's views with its spare and gate lists
# The pins are new, so their order is written without a comparison, and the rectangle takes its own
# scripts for the abstract and the pin order. The hand-off reads the layout as it stands and never
# rebuilds it. Its logs go beside its constraints, so that those of release 2.3's hand-off stay.
.PHONY: compact_handoff compact_models compact_models_probe
COMPACT_HANDOFF := $(BUILD)/handoff_compact
COMPACT_HANDOFF_WORK := $(BUILD)/handoff_work_compact

compact_handoff: compact_gating $(COMPACT)/reports/spares.csv
	@for view in def odb gds; do \
	    test -f $(COMPACT)/final/$(TOP).$$view || { echo "$@: no $(COMPACT)/final/$(TOP).$$view"; exit 1; }; done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(COMPACT_HANDOFF) HANDOFF_WORK=$(COMPACT_HANDOFF_WORK) \
	    HANDOFF_SOURCE=$(COMPACT)/final HANDOFF_PINS_FROM= HANDOFF_STAMP=handoff_compact HANDOFF_SCRIPT=flow/handoff_rectangle.tcl \
	    HANDOFF_PIN_ORDER=scripts/pin_order_rectangle.py LOGS=$(COMPACT_HANDOFF_WORK) CLK_PERIOD=$(GRADE_PERIOD) handoff_views
	cp $(COMPACT)/reports/spares.csv $(COMPACT_HANDOFF)/spares.csv
	cp $(COMPACT)/reports/clock_gates.csv $(COMPACT_HANDOFF)/clock_gates.csv

# its timing models against release 2.3's, port by port, in every corner and mode
COMPACT_MODEL_REPORTS := $(foreach corner,slow typ fast,$(COMPACT)/reports/models_$(corner).txt \
    $(COMPACT)/reports/models_$(corner)_shift.txt)

$(COMPACT_MODEL_REPORTS): $(COMPACT)/reports/models_%.txt: $(COMPACT_HANDOFF)/$(TOP)_%.lib \
    $(BUILD)/handoff_snapshot_error/$(TOP)_%.lib scripts/compare_models.py
	python3 scripts/compare_models.py $(word 2,$^) $< --out $@

compact_models: compact_handoff
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COMPACT_MODEL_REPORTS)

# The probe cuts a copy of the slow model in half, and passes only when the comparison fails on it.
COMPACT_MODELS_PROBE := $(COMPACT)/reports/models_probe
compact_models_probe:
	@rm -rf $(COMPACT_MODELS_PROBE) && mkdir -p $(COMPACT_MODELS_PROBE)
	head -c $$(( $$(wc -c < $(COMPACT_HANDOFF)/$(TOP)_slow.lib) / 2 )) $(COMPACT_HANDOFF)/$(TOP)_slow.lib \
	    > $(COMPACT_MODELS_PROBE)/truncated.lib
	if python3 scripts/compare_models.py $(BUILD)/handoff_snapshot_error/$(TOP)_slow.lib $(COMPACT_MODELS_PROBE)/truncated.lib \
	    > $(COMPACT_MODELS_PROBE)/truncated.log 2>&1; then echo "$@: the comparison passes on a truncated model"; exit 1; fi
	@grep 'truncated?' $(COMPACT_MODELS_PROBE)/truncated.log
	@echo "$@: passes, the comparison fails on a truncated model"
