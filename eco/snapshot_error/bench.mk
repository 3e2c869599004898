# release 2.3's testbench runs
.PHONY: snapshot_error_bench snapshot_error_bench_on_2_2 snapshot_error_bench_netlist snapshot_error_bench_unchanged
SNAPSHOT_ERROR_BENCH := $(SNAPSHOT_ERROR)/bench
SNAPSHOT_ERROR_TB := $(SNAPSHOT_ERROR_SRC)/tb/hekla_erc_tb.sv
SNAPSHOT_ERROR_RUNS := apb core_reset apb_reset
SNAPSHOT_ERROR_UNCHANGED_RUNS := workload dense_end clustered config_change drops framing one_beat reset_cdc backpressure

# RTL folders of the two releases and the netlist, which a call may point elsewhere to see a rule fail
SNAPSHOT_ERROR_NEW_RTL ?= $(SNAPSHOT_ERROR_SRC)/rtl
SNAPSHOT_ERROR_OLD_RTL ?= $(MAP_FIX_SRC)/rtl
SNAPSHOT_ERROR_NETLIST ?= $(SNAPSHOT_ERROR)/eco/$(TOP).v
SNAPSHOT_ERROR_NETLIST_RUNS ?= $(SNAPSHOT_ERROR_BENCH)/netlist
SNAPSHOT_ERROR_MODULES = $(notdir $(RTL_FILES))

# $(call snapshot_error_runs,FOLDER,DESIGN FILES,RUNS): the runs one after the other at the grade's period,
# each with its log in FOLDER, and its verdict and time in FOLDER/times.txt
define snapshot_error_runs
	@mkdir -p $(1) && rm -f $(1)/times.txt
	@for run in $(3); do \
	    start=$$(date +%s%N); \
	    $(call SIM_RUN,hekla_erc_tb,$(SIM_GATES) $(CELL_MODELS) $(2) $(SNAPSHOT_ERROR_TB) +test=$$run \
	        +period_ns=$(GRADE_PERIOD)) > $(1)/$$run.log 2>&1 || true; \
	    elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/$$run.log | tail -n 1 || true); \
	    printf '%-14s %-11s %d.%d s\n' $$run "$${verdict:-no verdict}" $$(( elapsed / 1000 )) $$(( elapsed % 1000 / 100 )) \
	        | tee -a $(1)/times.txt; \
	done
endef

# $(call snapshot_error_pass,FOLDER,RUNS): every run's last verdict is BENCH PASS
define snapshot_error_pass
	@for run in $(2); do \
	    grep -E '^BENCH (PASS|FAIL)$$' $(1)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' || \
	        { echo "$@: the $$run run does not pass, see $(1)/$$run.log"; exit 1; }; \
	done
endef

snapshot_error_bench: snapshot_error_src
	$(call snapshot_error_runs,$(SNAPSHOT_ERROR_BENCH),$(addprefix $(SNAPSHOT_ERROR_NEW_RTL)/,$(SNAPSHOT_ERROR_MODULES)),$(SNAPSHOT_ERROR_RUNS))
	$(call snapshot_error_pass,$(SNAPSHOT_ERROR_BENCH),$(SNAPSHOT_ERROR_RUNS))

snapshot_error_bench_unchanged: snapshot_error_src
	$(call snapshot_error_runs,$(SNAPSHOT_ERROR_BENCH)/unchanged,$(addprefix $(SNAPSHOT_ERROR_NEW_RTL)/,$(SNAPSHOT_ERROR_MODULES)),$(SNAPSHOT_ERROR_UNCHANGED_RUNS))
	$(call snapshot_error_pass,$(SNAPSHOT_ERROR_BENCH)/unchanged,$(SNAPSHOT_ERROR_UNCHANGED_RUNS))

# the bench holds scan_en, test_mode and scan_in at 0, as the gate runs of sign-off do
snapshot_error_bench_netlist: snapshot_error_src
	@test -f $(SNAPSHOT_ERROR_NETLIST) || { echo "$@: no netlist $(SNAPSHOT_ERROR_NETLIST)"; exit 1; }
	$(call snapshot_error_runs,$(SNAPSHOT_ERROR_NETLIST_RUNS),$(SNAPSHOT_ERROR_NETLIST),$(SNAPSHOT_ERROR_RUNS))
	$(call snapshot_error_pass,$(SNAPSHOT_ERROR_NETLIST_RUNS),$(SNAPSHOT_ERROR_RUNS))

# every run must fail, and first in a snapshot case, so that the cases before it still pass on release 2.2.
# the bench prints BENCH FAIL at its first error and "case NAME:" at the start of each case, and its own
# messages begin with the run's name whatever the simulator prints before them
snapshot_error_bench_on_2_2: snapshot_error_src map_fix_src
	$(call snapshot_error_runs,$(SNAPSHOT_ERROR_BENCH)/on_2_2,$(addprefix $(SNAPSHOT_ERROR_OLD_RTL)/,$(SNAPSHOT_ERROR_MODULES)),$(SNAPSHOT_ERROR_RUNS))
	@rm -f $(SNAPSHOT_ERROR_BENCH)/on_2_2.txt
	@for run in $(SNAPSHOT_ERROR_RUNS); do \
	    log=$(SNAPSHOT_ERROR_BENCH)/on_2_2/$$run.log; \
	    grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 | grep -qx 'BENCH FAIL' || \
	        { echo "$@: the $$run run does not fail on release 2.2"; exit 1; }; \
	    fail_line=$$(grep -n -m 1 '^BENCH FAIL$$' $$log | cut -d: -f1); \
	    case_line=$$(head -n $$fail_line $$log | grep -n '^case ' | tail -n 1 || true); \
	    case $${case_line#*:} in \
	        "case snapshot_"*) ;; \
	        *) echo "$@: the $$run run fails before its snapshot cases$${case_line:+, in '$${case_line#*:}'}"; exit 1;; \
	    esac; \
	    grep -q " $$run: " $$log || { echo "$@: the $$run run fails without a message of the bench"; exit 1; }; \
	    { echo "$$run run:"; \
	      awk -v from=$${case_line%%:*} -v prefix=" $$run: " 'NR >= from && /^case snapshot_/ { print "  " $$0 } \
	          NR >= from && index($$0, prefix) { print "    " substr($$0, index($$0, prefix) + length(prefix)) }' $$log; \
	    } >> $(SNAPSHOT_ERROR_BENCH)/on_2_2.txt; \
	done
	@cat $(SNAPSHOT_ERROR_BENCH)/on_2_2.txt
