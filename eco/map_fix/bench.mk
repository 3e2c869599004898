# release 2.1's unit test of the map input and its testbench run with the one-word map passes, on release
# 2.1's RTL, where they must pass, and on release 2.0's, where they must fail
.PHONY: map_fix_unit map_fix_unit_on_2_0 map_fix_case map_fix_case_on_2_0
MAP_FIX_UNIT_TB := tests/unit/hekla_map_input_tb.sv
MAP_FIX_BENCH := $(MAP_FIX_SRC)/tb/hekla_erc_tb.sv
MAP_FIX_CASE_RUN := +test=one_beat +period_ns=$(GRADE_PERIOD)
MAP_FIX_MODULES = $(notdir $(RTL_FILES))

# RTL folders of the two releases; a call may point them elsewhere to see a rule fail
MAP_FIX_NEW_RTL ?= $(MAP_FIX_SRC)/rtl
MAP_FIX_OLD_RTL ?= $(MIN_EDGES_SRC)/rtl

map_fix_unit: map_fix_src
	@mkdir -p $(MAP_FIX)
	$(call SIM_RUN,hekla_map_input_tb,$(MAP_FIX_NEW_RTL)/hekla_map_input.sv $(MAP_FIX_UNIT_TB)) 2>&1 | tee $(MAP_FIX)/unit.log
	@grep -E '^UNIT (PASS|FAIL)$$' $(MAP_FIX)/unit.log | tail -n 1 | grep -qx 'UNIT PASS'

map_fix_unit_on_2_0: min_edges_src
	@mkdir -p $(MAP_FIX)
	$(call SIM_RUN,hekla_map_input_tb,$(MAP_FIX_OLD_RTL)/hekla_map_input.sv $(MAP_FIX_UNIT_TB)) > $(MAP_FIX)/unit_on_2_0.log 2>&1 || true
	@grep -E '^UNIT (PASS|FAIL)$$' $(MAP_FIX)/unit_on_2_0.log | tail -n 1 | grep -qx 'UNIT FAIL' || \
	    { echo "map_fix_unit_on_2_0: the unit test does not fail"; exit 1; }
	@grep -E 'which pass [0-9]+ still holds' $(MAP_FIX)/unit_on_2_0.log || \
	    { echo "map_fix_unit_on_2_0: the unit test fails, but not on a held buffer"; exit 1; }

map_fix_case: map_fix_src
	@mkdir -p $(MAP_FIX)
	$(call SIM_RUN,hekla_erc_tb,$(SIM_GATES) $(CELL_MODELS) $(addprefix $(MAP_FIX_NEW_RTL)/,$(MAP_FIX_MODULES)) \
	    $(MAP_FIX_BENCH) $(MAP_FIX_CASE_RUN)) 2>&1 | tee $(MAP_FIX)/case.log
	@grep -E '^BENCH (PASS|FAIL)$$' $(MAP_FIX)/case.log | tail -n 1 | grep -qx 'BENCH PASS'

# The sequencer's assertion is found by its file and line, which every simulator reports. The run must
# reach the new case before its first failure, so that every case of release 1.1 before it still passes.
map_fix_case_on_2_0: map_fix_src min_edges_src
	@mkdir -p $(MAP_FIX)
	$(call SIM_RUN,hekla_erc_tb,$(SIM_GATES) $(CELL_MODELS) $(addprefix $(MAP_FIX_OLD_RTL)/,$(MAP_FIX_MODULES)) \
	    $(MAP_FIX_BENCH) $(MAP_FIX_CASE_RUN)) > $(MAP_FIX)/case_on_2_0.log 2>&1 || true
	@log=$(MAP_FIX)/case_on_2_0.log; \
	    line=$$(grep -n 'assert property (map_into_free_buffer)' $(MAP_FIX_OLD_RTL)/hekla_sequencer.sv | cut -d: -f1 || true); \
	    test -n "$$line" || { echo "map_fix_case_on_2_0: no map_into_free_buffer assertion in the sequencer"; exit 1; }; \
	    case_line=$$(grep -n -m 1 '^case map_one_word:' $$log | cut -d: -f1 || true); \
	    fail_line=$$(grep -n -m 1 '^BENCH FAIL' $$log | cut -d: -f1 || true); \
	    test -n "$$case_line" || { echo "map_fix_case_on_2_0: the run does not reach the map_one_word case"; exit 1; }; \
	    test -n "$$fail_line" && test "$$fail_line" -gt "$$case_line" || \
	        { echo "map_fix_case_on_2_0: the run does not fail, or fails before the map_one_word case"; exit 1; }; \
	    grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 | grep -qx 'BENCH FAIL' || { echo "map_fix_case_on_2_0: the run passes"; exit 1; }; \
	    { grep -A 1 "hekla_sequencer.sv:$$line\b" $$log || true; \
	      grep -E 'results arrived|result [0-9]+ is|UNPAIRED|streams stop|map words? [0-9]' $$log || true; } \
	        > $(MAP_FIX)/case_on_2_0.txt; \
	    cat $(MAP_FIX)/case_on_2_0.txt; \
	    grep -q "hekla_sequencer.sv:$$line\b" $$log || { echo "map_fix_case_on_2_0: the sequencer's assertion does not fire"; exit 1; }; \
	    grep -qE ' [0-9]+ of [0-9]+ results arrived' $$log || { echo "map_fix_case_on_2_0: no result is missing"; exit 1; }
