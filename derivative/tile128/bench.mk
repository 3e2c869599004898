# release 4.0's testbench runs
.PHONY: tile128_bench tile128_bench_netlist
TILE128_RUNS ?= workload dense_end clustered config_change drops framing one_beat core_reset apb_reset reset_cdc apb \
    backpressure

# RTL folder, bench and netlist, which a call may point at a work copy
TILE128_RTL ?= $(TILE128_SRC)/rtl
TILE128_TB ?= $(TILE128_SRC)/tb/hekla_erc_tb.sv
TILE128_NETLIST ?= $(TILE128)/final/$(TOP).v
TILE128_BENCH ?= $(TILE128)/bench
TILE128_NETLIST_RUNS ?= $(TILE128_BENCH)/netlist

TILE128_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/$(TILE128_SRAM).v

# the modules in the order of the folder's own list, read when a recipe runs
TILE128_RTL_FILES = $(addprefix $(TILE128_RTL)/,$(notdir $(shell sed -e 's|#.*||' -e 's|//.*||' $(TILE128_RTL)/files.f)))

# the patched sources are built only when a run reads them
TILE128_BENCH_SOURCES = $(if $(filter $(TILE128_SRC)/%,$(TILE128_RTL)/ $(TILE128_TB)),tile128_src)

# one thread a run, which keeps the twelve RTL runs well inside their 40 s
tile128_bench tile128_bench_netlist: SIM_THREADS = 1

# $(call tile128_runs,FOLDER,DESIGN FILES): the runs one after the other at the derivative's period, each
# with its log in FOLDER and its verdict and time in FOLDER/times.txt, which ends with the total
define tile128_runs
	@mkdir -p $(1) && rm -f $(1)/times.txt
	@total=0; \
	for run in $(TILE128_RUNS); do \
	    start=$$(date +%s%N); \
	    $(call SIM_RUN,hekla_erc_tb,$(SIM_GATES) $(TILE128_MODELS) $(2) $(TILE128_TB) +test=$$run \
	        +period_ns=$(TILE128_PERIOD)) > $(1)/$$run.log 2>&1 || true; \
	    elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    total=$$(( total + elapsed )); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/$$run.log | tail -n 1 || true); \
	    printf '%-14s %-11s %d.%d s\n' $$run "$${verdict:-no verdict}" $$(( elapsed / 1000 )) $$(( elapsed % 1000 / 100 )) \
	        | tee -a $(1)/times.txt; \
	done; \
	printf '%-26s %d.%d s\n' total $$(( total / 1000 )) $$(( total % 1000 / 100 )) | tee -a $(1)/times.txt
	@for run in $(TILE128_RUNS); do \
	    grep -E '^BENCH (PASS|FAIL)$$' $(1)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' || \
	        { echo "$@: the $$run run does not pass, see $(1)/$$run.log"; exit 1; }; \
	done
endef

tile128_bench: $(TILE128_BENCH_SOURCES)
	$(call tile128_runs,$(TILE128_BENCH),$(TILE128_RTL_FILES))

# the bench holds scan_en, test_mode and scan_in at 0, as the gate runs of sign-off do
tile128_bench_netlist: $(TILE128_BENCH_SOURCES)
	@test -f $(TILE128_NETLIST) || { echo "$@: no netlist $(TILE128_NETLIST)"; exit 1; }
	$(call tile128_runs,$(TILE128_NETLIST_RUNS),$(TILE128_NETLIST))
