source flow/handoff_sram_1024.tcl
source flow/handoff_rectangle.tcl
