# GDS layers that release 2.3 changes against release 2.2, the masks of the respin
SNAPSHOT_ERROR_GDS_BEFORE ?= $(BUILD)/low_power/final/$(TOP).gds
SNAPSHOT_ERROR_GDS_AFTER ?= $(BUILD)/snapshot_error/eco/$(TOP).gds
SNAPSHOT_ERROR_REPORTS ?= $(BUILD)/snapshot_error/reports
GDS_LAYER_FILE ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
PYTHON_EXE ?= python3
LAYERS_REPORT = $(SNAPSHOT_ERROR_REPORTS)/layers.rpt
LAYERS_PROBE = $(SNAPSHOT_ERROR_REPORTS)/layers_probe
.PHONY: snapshot_error_layers snapshot_error_layers_probe

# Any change below Metal1, and any standard cell or macro added, removed or moved, fails the target.
snapshot_error_layers:
	@mkdir -p $(SNAPSHOT_ERROR_REPORTS) && rm -f $(LAYERS_REPORT)
	$(PYTHON_EXE) scripts/gds_layers.py $(SNAPSHOT_ERROR_GDS_BEFORE) $(SNAPSHOT_ERROR_GDS_AFTER) \
	    --layers $(GDS_LAYER_FILE) --report $(LAYERS_REPORT)
	@tail -n 1 $(LAYERS_REPORT) | grep -q ', base layers unchanged)$$' \
	    || { echo "$@: base layers of $(SNAPSHOT_ERROR_GDS_AFTER) differ from $(SNAPSHOT_ERROR_GDS_BEFORE)"; exit 1; }
	@echo "$@: passes, $$(tail -n 1 $(LAYERS_REPORT))"

# The comparison must stop on a missing layout and on a missing layer file.
snapshot_error_layers_probe:
	@mkdir -p $(SNAPSHOT_ERROR_REPORTS) && rm -f $(LAYERS_PROBE)_missing.gds $(LAYERS_PROBE)_missing.lyp
	if $(PYTHON_EXE) scripts/gds_layers.py $(SNAPSHOT_ERROR_GDS_BEFORE) $(LAYERS_PROBE)_missing.gds \
	    --layers $(GDS_LAYER_FILE) > $(LAYERS_PROBE)_gds.log 2>&1; then \
	    echo "$@: the comparison passes without its second layout"; exit 1; fi
	@grep -qF 'gds_layers: cannot read layout $(LAYERS_PROBE)_missing.gds' $(LAYERS_PROBE)_gds.log \
	    || { echo "$@: the comparison failed without naming the missing layout"; cat $(LAYERS_PROBE)_gds.log; exit 1; }
	if $(PYTHON_EXE) scripts/gds_layers.py $(SNAPSHOT_ERROR_GDS_BEFORE) $(SNAPSHOT_ERROR_GDS_BEFORE) \
	    --layers $(LAYERS_PROBE)_missing.lyp > $(LAYERS_PROBE)_names.log 2>&1; then \
	    echo "$@: the comparison passes without its layer file"; exit 1; fi
	@grep -qF 'gds_layers: cannot read layer file $(LAYERS_PROBE)_missing.lyp' $(LAYERS_PROBE)_names.log \
	    || { echo "$@: the comparison failed without naming the layer file"; cat $(LAYERS_PROBE)_names.log; exit 1; }
	@echo "$@: passes, the comparison stops on a missing layout and on a missing layer file"
