source flow/settings.tcl
set ::clock_tree_built 1
load_corners 7_eco

file mkdir $build/final
write_def $build/final/$top.def
write_verilog $build/final/$top.v
write_db $build/final/$top.odb
if {$spare_plan ne ""} {
    set list [open $build/final/spares.csv w]
    puts $list "cluster,instance,master,x_um,y_um"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} continue
        lassign [$inst getLocation] x y
        puts $list [format "%s,%s,%s,%.2f,%.2f" $cluster [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    close $list
}
