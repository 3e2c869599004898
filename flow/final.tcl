source flow/settings.tcl
set ::clock_tree_built 1
load_corners 7_eco

file mkdir $build/final
write_def $build/final/$top.def
write_verilog $build/final/$top.v
write_db $build/final/$top.odb
