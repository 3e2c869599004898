# spare clusters at the planned places, inputs tied low through tie cells of at most six loads,
# outputs open, clocks tied, outside every chain and the tree; legalised with the rest of the cells
set spare_kinds {
    inv sg13g2_inv_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1 mux2 sg13g2_mux2_1
    buf {sg13g2_buf_2 sg13g2_buf_4} flop sg13g2_sdfrbpq_1
}
set tie_loads 6
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [expr {round($site_width * 1000)}]
set row [expr {round($row_height * 1000)}]

set plan [open $spare_plan]
gets $plan
set clusters {}
while {[gets $plan line] >= 0} {
    lappend clusters [split $line ,]
}
close $plan

set spare_count 0
foreach cluster $clusters {
    lassign $cluster name cluster_kind x y
    set index [scan [string range $name 1 end] %d]
    set members {}
    foreach {kind masters} $spare_kinds {
        set master [lindex $masters [expr {$index % [llength $masters]}]]
        lappend members [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$kind]
    }
    set inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set ties [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${name}_tielo_$tie]
        set net [odb::dbNet_create $block spare_${name}_low_$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_loads}] [expr {($tie + 1) * $tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend members $inst
    }

    # side by side in the row of the planned place
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set row_y [expr {[$core yMin] + round((round($y * 1000) - [$core yMin]) / double($row)) * $row}]
    set left [expr {round($x * 1000) - $width / 2}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site) * $site}]
    foreach inst $members {
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr left [[$inst getMaster] getWidth]
        incr spare_count
    }
}
global_connect
puts "spares: $spare_count cells in [llength $clusters] clusters"

