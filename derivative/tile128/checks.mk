# release 4.0's project checks on the views as built: no target here rebuilds a stage, and a missing view
# fails the check that reads it
.PHONY: tile128_checks tile128_floorplan tile128_floorplan_probe tile128_gating tile128_gating_probe tile128_equiv \
    tile128_port_distance tile128_port_distance_probe tile128_spare_list
TILE128_FINAL := $(TILE128)/final
TILE128_CHECK_DIR := $(TILE128)/checks
TILE128_REPORTS := $(TILE128)/reports
TILE128_SRAM_LEF := $(PLATFORM)/lef/$(TILE128_SRAM).lef

# The floorplan check of the L does not apply to the rectangle, so its spare probe is left out.
TILE128_SPARE_PROBES := $(filter-out check_floorplan_spare_probe,$(SPARE_PROBES))

# outline, macros and pins of the rectangle
TILE128_MACRO_HALO := $(lastword $(shell sed -n 's/^set macro_halo \([0-9.]*\).*/\1/p' flow/settings.tcl flow/grade140.tcl \
    flow/low_power.tcl flow/compact.tcl $(wildcard flow/tile128.tcl)))
TILE128_FLOORPLAN_CHECK = $(PYTHON_EXE) scripts/check_compact_floorplan.py --lef $(TILE128_SRAM_LEF) --halo $(TILE128_MACRO_HALO)

tile128_floorplan:
	@mkdir -p $(TILE128_CHECK_DIR)
	$(TILE128_FLOORPLAN_CHECK) $(TILE128_FINAL)/$(TOP).def 2>&1 | tee $(TILE128_CHECK_DIR)/floorplan.log

# The probe moves map_valid 100 um into the map macros' column and turns the first edge-list macro to R90,
# and passes only when the check fails on both.
TILE128_FLOORPLAN_PROBE := $(TILE128_CHECK_DIR)/floorplan_probe
tile128_floorplan_probe:
	@mkdir -p $(TILE128_CHECK_DIR)
	@test -r $(TILE128_FINAL)/$(TOP).def || { echo "$@: cannot read $(TILE128_FINAL)/$(TOP).def"; exit 1; }
	over=$$(awk '/^ *- u_map_store\..* RM_IHPSG13/ && match($$0, /\( -?[0-9]+ /) { \
	    print substr($$0, RSTART + 2, RLENGTH - 3) + 100000; exit }' $(TILE128_FINAL)/$(TOP).def); \
	    test -n "$$over" || { echo "$@: no map macro in $(TILE128_FINAL)/$(TOP).def"; exit 1; }; \
	    awk -v x=$$over '/^ *- map_valid \+ NET / { pin = 1 } \
	        pin && /\+ (FIXED|PLACED) \(/ { sub(/\( -?[0-9]+ /, "( " x " "); pin = 0; print "pin map_valid" > "/dev/stderr" } \
	        !turned && /^ *- u_edge_list\..* RM_IHPSG13/ && sub(/\) (N|FS) ;/, ") W ;") { turned = 1; name = $$2; \
	            gsub(/\\/, "", name); print "macro " name > "/dev/stderr" } \
	        { print }' $(TILE128_FINAL)/$(TOP).def > $(TILE128_FLOORPLAN_PROBE).def 2> $(TILE128_FLOORPLAN_PROBE).changes
	@test $$(wc -l < $(TILE128_FLOORPLAN_PROBE).changes) -eq 2 || { echo "$@: the copy is not changed in one pin and one macro"; \
	    cat $(TILE128_FLOORPLAN_PROBE).changes; exit 1; }
	if $(TILE128_FLOORPLAN_CHECK) $(TILE128_FLOORPLAN_PROBE).def > $(TILE128_FLOORPLAN_PROBE).log 2>&1; then \
	    echo "$@: the check passes with a map pin over a macro and a macro at R90"; exit 1; fi
	@grep '^FAULT' $(TILE128_FLOORPLAN_PROBE).log
	@macro=$$(sed -n 's/^macro //p' $(TILE128_FLOORPLAN_PROBE).changes); \
	    grep -qF "FAULT macro $$macro is R90, not R0 or MX" $(TILE128_FLOORPLAN_PROBE).log \
	        || { echo "$@: the check does not name $$macro at R90"; exit 1; }; \
	    grep -q '^FAULT map pin map_valid at x = .* lies outside the corridor .*, over u_map_store' $(TILE128_FLOORPLAN_PROBE).log \
	        || { echo "$@: the check does not name map_valid over a map macro"; exit 1; }; \
	    echo "$@: passes, the check fails naming map_valid over a map macro and $$macro at R90"

# no register of a kept set behind an inferred gate, and the synthesis's gates all in the layout; the two
# netlists list their cells in different orders, so the lists are compared sorted
tile128_gating:
	@mkdir -p $(TILE128_REPORTS) $(TILE128_CHECK_DIR)
	python3 scripts/gating_sets.py $(TILE128)/synth/$(TOP).v $(addprefix --lib ,$(TILE128_GATING_LIBS)) --check \
	    --report $(TILE128_CHECK_DIR)/gating_synth.txt --gate-list $(TILE128_CHECK_DIR)/clock_gates_synth.csv
	python3 scripts/gating_sets.py $(TILE128_FINAL)/$(TOP).v $(addprefix --lib ,$(TILE128_GATING_LIBS)) --check \
	    --report $(TILE128_CHECK_DIR)/gating_final.txt --gate-list $(TILE128_REPORTS)/clock_gates.csv
	diff <(sort $(TILE128_REPORTS)/clock_gates.csv) <(sort $(TILE128_CHECK_DIR)/clock_gates_synth.csv)
	@echo "$@: passes, the layout's gate list equals its synthesis's ($$(( $$(wc -l < $(TILE128_REPORTS)/clock_gates.csv) - 1 )) gates)"

# The probe clocks u_result_port.res_valid, a register of the result set, from the first inferred gate's
# output, and passes only when the check then fails on the result set.
TILE128_GATING_PROBE := $(TILE128_CHECK_DIR)/gating_probe
tile128_gating_probe:
	@mkdir -p $(TILE128_CHECK_DIR)
	@test -r $(TILE128_FINAL)/$(TOP).v || { echo "$@: cannot read $(TILE128_FINAL)/$(TOP).v"; exit 1; }
	gated=$$(awk '/sg13g2_slgcp_1 .clockgate/ { gate = 1 } gate && match($$0, /\.GCLK\([^)]*\)/) { \
	    print substr($$0, RSTART + 6, RLENGTH - 7); exit }' $(TILE128_FINAL)/$(TOP).v); \
	    test -n "$$gated" || { echo "$@: no inferred gate in $(TILE128_FINAL)/$(TOP).v"; exit 1; }; \
	    awk -v clock=$$gated 'index($$0, "\\u_result_port.res_valid$$") { moving = 1 } \
	        moving && sub(/\.CLK\([^)]*\)/, ".CLK(" clock ")") { moving = 0; moved = 1 } \
	        { print } END { exit !moved }' $(TILE128_FINAL)/$(TOP).v > $(TILE128_GATING_PROBE).v
	if python3 scripts/gating_sets.py $(TILE128_GATING_PROBE).v $(addprefix --lib ,$(TILE128_GATING_LIBS)) --check \
	    > $(TILE128_GATING_PROBE).log 2>&1; then \
	    echo "$@: the check passes with u_result_port.res_valid behind an inferred gate"; exit 1; fi
	@grep '^FAIL' $(TILE128_GATING_PROBE).log
	@grep -q '^FAIL: 1 registers of kept set result behind an inferred gate, first u_result_port.res_valid$$' \
	    $(TILE128_GATING_PROBE).log
	@echo "$@: passes, the check fails with u_result_port.res_valid behind an inferred gate"

# the layout netlist against the derivative's synthesis, and that against its RTL
tile128_equiv:
	@mkdir -p $(TILE128_CHECK_DIR)
	SPARE_LIST=$(TILE128_FINAL)/spares.csv $(TILE128_EQUIV_CMD) $(TILE128_FINAL)/$(TOP).v $(TILE128)/synth/$(TOP).v \
	    $(TILE128_SRC)/files.f $(TILE128)/synth/stages $(TILE128)/equiv 2>&1 | tee $(TILE128_CHECK_DIR)/equiv.log
	@echo "$@: passes, the layout netlist is equivalent to the derivative's synthesis and RTL"

# The hand-off's spare list has release 2.3's columns, so every cluster of the new layout is marked complete.
$(TILE128_REPORTS)/spares.csv: $(TILE128_FINAL)/spares.csv
	@mkdir -p $(@D)
	@test "$$(head -n 1 $<)" = cluster,instance,master,x_um,y_um || { echo "$<: unexpected columns $$(head -n 1 $<)"; exit 1; }
	awk 'NR == 1 { print $$0 ",cluster_state"; next } { print $$0 ",complete" }' $< > $@

tile128_spare_list: $(TILE128_REPORTS)/spares.csv

# the result port's registers near the east pins, and each chain's last flip-flop near its scan_out pin
TILE128_PORT_DISTANCE = $(PYTHON_EXE) scripts/port_distance.py $(TILE128_FINAL)/$(TOP).def --ports 'res_*'
tile128_port_distance:
	@mkdir -p $(TILE128_CHECK_DIR)
	$(TILE128_PORT_DISTANCE) --limit 300 --scan-limit 300 2>&1 | tee $(TILE128_CHECK_DIR)/port_distance.log

# The same measure must fail at limits below the layout's own distances.
tile128_port_distance_probe:
	@mkdir -p $(TILE128_CHECK_DIR)
	if $(TILE128_PORT_DISTANCE) --limit 50 --scan-limit 100 > $(TILE128_CHECK_DIR)/port_distance_probe.log 2>&1; then \
	    echo "$@: the measure passes at 50 and 100 um"; exit 1; fi
	@grep -q '^FAULT .* from the nearest res_\* pin' $(TILE128_CHECK_DIR)/port_distance_probe.log
	@grep -q '^FAULT the chain of scan_out' $(TILE128_CHECK_DIR)/port_distance_probe.log
	@echo "$@: passes, the measure fails at 50 um for the result registers and 100 um for the chains' ends"

# Every check runs even when one fails, and the call fails if any did.
tile128_checks:
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=tile128 RTL_FILELIST=$(TILE128_SRC)/files.f \
	    TB_DIR=$(TILE128_SRC)/tb tile128_stage_checks || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) STAGE=tile128 RTL_FILELIST=$(TILE128_SRC)/files.f \
	    TB_DIR=$(TILE128_SRC)/tb SPARE_SYNTH_DIR=$(TILE128)/synth EQUIV_CMD=$(TILE128_EQUIV_CMD) $(TILE128_SPARE_PROBES) || status=1; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) tile128_gating tile128_gating_probe tile128_floorplan \
	    tile128_floorplan_probe tile128_port_distance tile128_port_distance_probe tile128_equiv tile128_bench tile128_bench_netlist \
	    || status=1; \
	echo "tile128_checks: $$( ((status)) && echo FAILED || echo every check passed) in $$(( $$(date +%s) - start )) s"; \
	exit $$status
