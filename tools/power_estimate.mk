# power estimate of a netlist before layout, on the activity of a testbench run
POWER_SCRIPT := tools/power_estimate.tcl
POWER_TB := hekla_erc_tb
POWER_DUT := dut
POWER_PORTS := clk rst_n pclk presetn pix_valid pix_data pix_pass pix_last pix_ready map_valid map_data map_pass \
    map_last map_ready res_valid res_data res_ready apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata \
    apb_pready apb_pslverr scan_en test_mode scan_in scan_out

# $(call POWER_VCD_CMD,VCD,FILES AND PLUSARGS): the testbench run, dumping the top's ports alone
# A second top holds the dump, because the simulator's own dump takes the whole design.
POWER_VCD_CMD = mkdir -p $(dir $(1)) && \
    printf '%s\n' 'module power_dump;' '  initial begin' '    $$dumpfile("$(1)");' \
        '    $$dumpvars(0$(foreach port,$(POWER_PORTS),, $(POWER_TB).$(POWER_DUT).$(port)));' '  end' 'endmodule' \
        > $(dir $(1))power_dump.sv && \
    $(SIM_CMD) --threads $(SIM_THREADS) --top $(POWER_TB) --top power_dump $(2) $(dir $(1))power_dump.sv \
        2>&1 | tee $(basename $(1)).log && \
    grep -E '^BENCH (PASS|FAIL)$$' $(basename $(1)).log | tail -n 1 | grep -qx 'BENCH PASS'

# $(call POWER_ESTIMATE_CMD,NETLIST,VCD,OUT): the netlist as it stands, with the kit's cells at POWER_CORNER
POWER_CORNER ?= typ_1p20V_25C
POWER_LIBS = $(KIT)/lib/sg13g2_stdcell_$(POWER_CORNER).lib $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(POWER_CORNER).lib
POWER_LEFS = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
POWER_PERIOD = $(GRADE_PERIOD)
POWER_CLOCKS ?= 10000
POWER_THREADS ?= 4
POWER_ESTIMATE_CMD = mkdir -p $(3) && POWER_LIBS="$(POWER_LIBS)" POWER_LEFS="$(POWER_LEFS)" POWER_SDC=$(FUNC_SDC) POWER_TOP=$(TOP) \
    POWER_SCOPE=$(POWER_TB)/$(POWER_DUT) POWER_CLOCK=clk POWER_CLOCKS=$(POWER_CLOCKS) POWER_THREADS=$(POWER_THREADS) \
    CLK_PERIOD=$(POWER_PERIOD) $(SYNTH) $(POWER_SCRIPT) $(1) $(2) $(3) 2>&1 | tee $(3)/estimate.log
