source flow/handoff_sram_1024.tcl
source scripts/model_check.tcl
