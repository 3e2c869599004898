# release 4.0: the synthesis scripts, which read the 1024 x 64 macro's view
TILE128_SYNTH_SCRIPT := tools/synth_tile128.tcl
TILE128_SYNTH_FILES := tools/synth_gating.tcl tools/synth.tcl
TILE128_EQUIV_CMD := tools/equiv_tile128.sh
