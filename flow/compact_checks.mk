# release 3.0's project checks on the views as built: no target here rebuilds a stage, and a missing view fails
# the check that reads it
.PHONY: compact_checks compact_floorplan compact_floorplan_probe compact_gating compact_gating_probe compact_equiv \
    compact_bench compact_bench_netlist compact_spare_list
COMPACT_FINAL := $(COMPACT)/final
COMPACT_CHECK_DIR := $(COMPACT)/checks
COMPACT_REPORTS := $(COMPACT)/reports

# The floorplan check of the L does not apply to the rectangle, so its spare probe is left out.
COMPACT_SPARE_PROBES := $(filter-out check_floorplan_spare_probe,$(SPARE_PROBES))

# outline, macros and pins of the rectangle
COMPACT_MACRO_HALO := $(lastword $(shell sed -n 's/^set macro_halo \([0-9.]*\).*/\1/p' flow/settings.tcl flow/grade140.tcl \
    flow/low_power.tcl flow/compact.tcl))
COMPACT_FLOORPLAN_CHECK = $(PYTHON_EXE) scripts/check_compact_floorplan.py --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    --halo $(COMPACT_MACRO_HALO)

compact_floorplan:
	@mkdir -p $(COMPACT_CHECK_DIR)
	$(COMPACT_FLOORPLAN_CHECK) $(COMPACT_FINAL)/$(TOP).def 2>&1 | tee $(COMPACT_CHECK_DIR)/floorplan.log

# The probe moves map_valid 100 um into the map macros' column and turns the first edge-list macro to R90,
# and passes only when the check fails on both.
COMPACT_FLOORPLAN_PROBE := $(COMPACT_CHECK_DIR)/floorplan_probe
compact_floorplan_probe:
	@mkdir -p $(COMPACT_CHECK_DIR)
	@test -r $(COMPACT_FINAL)/$(TOP).def || { echo "$@: cannot read $(COMPACT_FINAL)/$(TOP).def"; exit 1; }
	over=$$(awk '/^ *- u_map_store\..* RM_IHPSG13/ && match($$0, /\( -?[0-9]+ /) { \
	    print substr($$0, RSTART + 2, RLENGTH - 3) + 100000; exit }' $(COMPACT_FINAL)/$(TOP).def); \
	    test -n "$$over" || { echo "$@: no map macro in $(COMPACT_FINAL)/$(TOP).def"; exit 1; }; \
	    awk -v x=$$over '/^ *- map_valid \+ NET / { pin = 1 } \
	        pin && /\+ (FIXED|PLACED) \(/ { sub(/\( -?[0-9]+ /, "( " x " "); pin = 0; print "pin map_valid" > "/dev/stderr" } \
	        !turned && /^ *- u_edge_list\..* RM_IHPSG13/ && sub(/\) (N|FS) ;/, ") W ;") { turned = 1; name = $$2; \
	            gsub(/\\/, "", name); print "macro " name > "/dev/stderr" } \
	        { print }' $(COMPACT_FINAL)/$(TOP).def > $(COMPACT_FLOORPLAN_PROBE).def 2> $(COMPACT_FLOORPLAN_PROBE).changes
	@test $$(wc -l < $(COMPACT_FLOORPLAN_PROBE).changes) -eq 2 || { echo "$@: the copy is not changed in one pin and one macro"; \
	    cat $(COMPACT_FLOORPLAN_PROBE).changes; exit 1; }
	if $(COMPACT_FLOORPLAN_CHECK) $(COMPACT_FLOORPLAN_PROBE).def > $(COMPACT_FLOORPLAN_PROBE).log 2>&1; then \
	    echo "$@: the check passes with a map pin over a macro and a macro at R90"; exit 1; fi
	@grep '^FAULT' $(COMPACT_FLOORPLAN_PROBE).log
	@macro=$$(sed -n 's/^macro //p' $(COMPACT_FLOORPLAN_PROBE).changes); \
	    grep -qF "FAULT macro $$macro is R90, not R0 or MX" $(COMPACT_FLOORPLAN_PROBE).log \
	        || { echo "$@: the check does not name $$macro at R90"; exit 1; }; \
	    grep -q '^FAULT map pin map_valid at x = .* lies outside the corridor .*, over u_map_store' $(COMPACT_FLOORPLAN_PROBE).log \
	        || { echo "$@: the check does not name map_valid over a map macro"; exit 1; }; \
	    echo "$@: passes, the check fails naming map_valid over a map macro and $$macro at R90"

# no register of a kept set behind an inferred gate, and release 2.3's gate list
compact_gating:
	@mkdir -p $(COMPACT_REPORTS) $(COMPACT_CHECK_DIR)
	python3 scripts/gating_sets.py $(COMPACT_FINAL)/$(TOP).v $(addprefix --lib ,$(GATING_LIBS)) --check \
	    --report $(COMPACT_CHECK_DIR)/gating_final.txt --gate-list $(COMPACT_REPORTS)/clock_gates.csv
	cmp $(COMPACT_REPORTS)/clock_gates.csv $(SNAPSHOT_ERROR)/reports/clock_gates.csv
	@echo "$@: passes, the gate list equals release 2.3's ($$(( $$(wc -l < $(COMPACT_REPORTS)/clock_gates.csv) - 1 )) gates)"

# The probe clocks u_result_port.res_valid, a register of the result set, from the first inferred gate's
# output, and passes only when the check then fails on the result set.
COMPACT_GATING_PROBE := $(COMPACT_CHECK_DIR)/gating_probe
compact_gating_probe:
	@mkdir -p $(COMPACT_CHECK_DIR)
	@test -r $(COMPACT_FINAL)/$(TOP).v || { echo "$@: cannot read $(COMPACT_FINAL)/$(TOP).v"; exit 1; }
	gated=$$(awk '/sg13g2_slgcp_1 .clockgate/ { gate = 1 } gate && match($$0, /\.GCLK\([^)]*\)/) { \
	    print substr($$0, RSTART + 6, RLENGTH - 7); exit }' $(COMPACT_FINAL)/$(TOP).v); \
	    test -n "$$gated" || { echo "$@: no inferred gate in $(COMPACT_FINAL)/$(TOP).v"; exit 1; }; \
	    awk -v clock=$$gated 'index($$0, "\\u_result_port.res_valid$$") { moving = 1 } \
	        moving && sub(/\.CLK\([^)]*\)/, ".CLK(" clock ")") { moving = 0; moved = 1 } \
	        { print } END { exit !moved }' $(COMPACT_FINAL)/$(TOP).v > $(COMPACT_GATING_PROBE).v
	if python3 scripts/gating_sets.py $(COMPACT_GATING_PROBE).v $(addprefix --lib ,$(GATING_LIBS)) --check \
	    > $(COMPACT_GATING_PROBE).log 2>&1; then \
	    echo "$@: the check passes with u_result_port.res_valid behind an inferred gate"; exit 1; fi
	@grep '^FAIL' $(COMPACT_GATING_PROBE).log
	@grep -q '^FAIL: 1 registers of kept set result behind an inferred gate, first u_result_port.res_valid$$' \
	    $(COMPACT_GATING_PROBE).log
	@echo "$@: passes, the check fails with u_result_port.res_valid behind an inferred gate"

# the layout netlist against release 2.3's synthesis, and that against its RTL
compact_equiv:
	@mkdir -p $(COMPACT_CHECK_DIR)
	SPARE_LIST=$(COMPACT_FINAL)/spares.csv $(EQUIV_CMD) $(COMPACT_FINAL)/$(TOP).v $(SNAPSHOT_ERROR)/synth/$(TOP).v \
	    $(SNAPSHOT_ERROR_SRC)/files.f $(SNAPSHOT_ERROR)/synth/stages $(COMPACT)/equiv 2>&1 | tee $(COMPACT_CHECK_DIR)/equiv.log
	@echo "$@: passes, the layout netlist is equivalent to release 2.3's synthesis and RTL"

# release 2.3's whole bench on its RTL and on the layout netlist
COMPACT_BENCH := $(COMPACT_CHECK_DIR)/bench
COMPACT_BENCH_RUNS := $(SNAPSHOT_ERROR_RUNS) $(SNAPSHOT_ERROR_UNCHANGED_RUNS)

compact_bench:
	@test -r $(SNAPSHOT_ERROR_TB) || { echo "$@: cannot read $(SNAPSHOT_ERROR_TB)"; exit 1; }
	$(call snapshot_error_runs,$(COMPACT_BENCH)/rtl,$(addprefix $(SNAPSHOT_ERROR_NEW_RTL)/,$(SNAPSHOT_ERROR_MODULES)),$(COMPACT_BENCH_RUNS))
	$(call snapshot_error_pass,$(COMPACT_BENCH)/rtl,$(COMPACT_BENCH_RUNS))
	@echo "$@: passes, $(words $(COMPACT_BENCH_RUNS)) runs on release 2.3's RTL"

# the bench holds scan_en, test_mode and scan_in at 0, as the gate runs of sign-off do
compact_bench_netlist:
	@test -r $(SNAPSHOT_ERROR_TB) || { echo "$@: cannot read $(SNAPSHOT_ERROR_TB)"; exit 1; }
	@test -r $(COMPACT_FINAL)/$(TOP).v || { echo "$@: cannot read $(COMPACT_FINAL)/$(TOP).v"; exit 1; }
	$(call snapshot_error_runs,$(COMPACT_BENCH)/netlist,$(COMPACT_FINAL)/$(TOP).v,$(COMPACT_BENCH_RUNS))
	$(call snapshot_error_pass,$(COMPACT_BENCH)/netlist,$(COMPACT_BENCH_RUNS))
	@echo "$@: passes, $(words $(COMPACT_BENCH_RUNS)) runs on $(COMPACT_FINAL)/$(TOP).v"

# The hand-off's spare list has release 2.3's columns, so every cluster of the new layout is marked complete.
$(COMPACT_REPORTS)/spares.csv: $(COMPACT_FINAL)/spares.csv
	@mkdir -p $(@D)
	@test "$$(head -n 1 $<)" = cluster,instance,master,x_um,y_um || { echo "$<: unexpected columns $$(head -n 1 $<)"; exit 1; }
	awk 'NR == 1 { print $$0 ",cluster_state"; next } { print $$0 ",complete" }' $< > $@

compact_spare_list: $(COMPACT_REPORTS)/spares.csv

# the result port's registers near the east pins, and each chain's last flip-flop near its scan_out pin
.PHONY: compact_port_distance compact_port_distance_probe
COMPACT_PORT_DISTANCE = $(PYTHON_EXE) scripts/port_distance.py $(COMPACT_FINAL)/$(TOP).def --ports 'res_*'
compact_port_distance:
	@mkdir -p $(COMPACT_CHECK_DIR)
	$(COMPACT_PORT_DISTANCE) --limit 300 --scan-limit 300 2>&1 | tee $(COMPACT_CHECK_DIR)/port_distance.log

# The same measure must fail at limits below the layout's own distances.
compact_port_distance_probe:
	@mkdir -p $(COMPACT_CHECK_DIR)
	if $(COMPACT_PORT_DISTANCE) --limit 50 --scan-limit 100 > $(COMPACT_CHECK_DIR)/port_distance_probe.log 2>&1; then \
	    echo "$@: the measure passes at 50 and 100 um"; exit 1; fi
	@grep -q '^FAULT .* from the nearest res_\* pin' $(COMPACT_CHECK_DIR)/port_distance_probe.log
	@grep -q '^FAULT the chain of scan_out' $(COMPACT_CHECK_DIR)/port_distance_probe.log
	@echo "$@: passes, the measure fails at 50 um for the result registers and 100 um for the chains' ends"

# Every check runs even when one fails, and the call fails if any did.
compact_checks:
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=compact RTL_FILELIST=$(SNAPSHOT_ERROR_SRC)/files.f \
	    TB_DIR=$(SNAPSHOT_ERROR_SRC)/tb compact_stage_checks || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=compact RTL_FILELIST=$(SNAPSHOT_ERROR_SRC)/files.f \
	    TB_DIR=$(SNAPSHOT_ERROR_SRC)/tb SPARE_SYNTH_DIR=$(SNAPSHOT_ERROR)/synth $(COMPACT_SPARE_PROBES) || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) compact_gating compact_gating_probe compact_floorplan \
	    compact_floorplan_probe compact_port_distance compact_port_distance_probe compact_equiv compact_bench compact_bench_netlist \
	    || status=1; \
	echo "compact_checks: $$( ((status)) && echo FAILED || echo every check passed) in $$(( $$(date +%s) - start )) s"; \
	exit $$status
