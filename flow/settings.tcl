# kit
# The layout takes the views that sign-off reads, from the flow's platform: its technology LEF names
# the generated vias otherwise, and the DEF would not load there.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lef $kit/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $kit/lef/$sram_master.lef
set slow_libs [list \
    $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_setup $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# run
set top hekla_erc
set build $::env(FLOW_BUILD)
set func_sdc constraints/hekla_erc_func.sdc
set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)

# cells that no step may add
# Delay cells stay free for hold repair: the frozen design is signed off with the kit as installed.
set dont_use_cells {sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
    sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_16 sg13g2_inv_16}

# floorplan
set target_utilisation 0.52
# The outline was sized from the frozen RTL's synthesis at 52% and stays fixed from here on.
set frozen_die {2030.40 2033.64}
set core_margin 10.08
set site_width 0.48
set row_height 3.78
set macro_halo 10.0
set macro_channel 60.0
# The map pairs stand back to back, and each SRAM's n-well reaches its edge: rule NW.b1 wants 1.8 um of
# p-well between them.
set macro_well_gap 1.8
set map_corridor 180.0
set pin_pitch 4.8

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set core_chains 7
set scan_bin 40.0
# bands: serpentine over horizontal bands from the south edge up; radial: each chain a sector around
# its scan_out pin, ordered from the far end inwards, so that it ends next to the pin
set scan_order bands

# routing
set signal_layers Metal1-Metal5
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# power grid
set rail_width 0.44
set tm1_width 4.0
set tm1_pitch 60.0
set tm2_width 5.0
set tm2_pitch 90.0
set macro_strap_width 2.0
set macro_strap_pitch 25.0

# placement
set place_density 0.62

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_fanout 8
set clock_max_skew 0.15
# The placement estimate puts the registers up to 0.1 ns further behind the SRAMs than extraction does,
# so the branch aims above the middle of the 0.6 to 0.8 ns window.
set sram_clock_lead 0.75
set hold_margin 0.05

# clock gates
# A release with inferred gates sets the ideal latency of their clock pins for placement, the buffer
# that goes under every gate after the tree, and the plan of its spare clusters.
set gate_clock_latency ""
set gate_leaf_buffer ""
set spare_plan ""

# global and detailed routing
# The usual cuts of 0.65 on Metal2 and 0.5 on Metal3 overflowed the mouth of the lower map channel,
# so global routing gets every track.
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# timing of the routed steps
# router: the router's own extraction, and port delays against their reference pins as the router
# times them; signoff: the open extractor's parasitics and port delays as sign-off times them
# (flow/signoff_timing.tcl)
set timing_reference router

# A grade or release names a file that sets its own values over these.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
source flow/signoff_timing.tcl

proc load_design {stage} {
    global slow_libs rc_setup func_sdc build dont_use_cells
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $build/$stage.odb
    read_sdc $func_sdc
    source $rc_setup
    set_dont_use $dont_use_cells
}

# Both corners are loaded from the clock tree on, so that repair sees hold at the fast corner.
proc load_corners {stage} {
    global slow_libs fast_libs rc_setup func_sdc build dont_use_cells timing_reference
    if {$timing_reference eq "signoff"} {
        foreach lib [concat $slow_libs $fast_libs] {
            read_liberty $lib
        }
        read_db $build/$stage.odb
        # one mode for each corner, so that each takes its own reference arrivals
        foreach corner {slow fast} {
            read_sdc -mode $corner $func_sdc
            define_scene $corner -mode $corner -liberty [set ${corner}_libs]
        }
        source $rc_setup
        set_dont_use $dont_use_cells
        return
    }
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $build/$stage.odb
    read_sdc $func_sdc
    source $rc_setup
    set_dont_use $dont_use_cells
}

# Port delays that count from a reference pin are set again from the arrivals of the parasitics
# now in use, and SPEF parasitics are read again after them, because the constraints reset them.
proc read_constraints {{spef_folder ""}} {
    global func_sdc timing_reference
    if {$timing_reference ne "signoff"} {
        read_sdc $func_sdc
        return
    }
    foreach corner {slow fast} {
        signoff_read_sdc $corner $corner $func_sdc
    }
    if {$spef_folder ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef_folder/$corner.spef
        }
    }
}

# Extraction prices each cut by the database, which does not take the LEF's RESISTANCE: set it from there.
proc extract_for_timing {} {
    global tech_lef rcx_rules
    set channel [open $tech_lef]
    set layer ""
    set cut 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^LAYER (\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $channel
    timing_extraction $rcx_rules
}

# Parasitics of a routed step as sign-off extracts them, with the port delays set again on them.
proc extract_as_signoff {stage} {
    global build tech_lef cell_lef sram_lef rcx_rules
    set folder $build/parasitics/$stage
    file mkdir $folder
    write_def $folder/layout.def
    open_extraction $folder/layout.def $tech_lef $cell_lef $sram_lef $rcx_rules $folder
    foreach corner {slow fast} {
        read_spef -corner $corner $folder/$corner.spef
    }
    read_constraints $folder
}

# one pin of every clock gate
proc gate_pins {pin} {
    lmap cell [get_cells -filter "ref_name =~ sg13g2_slgcp_*"] { get_pins -of_objects $cell -filter "lib_pin_name == $pin" }
}

# The gating check of each gate is the setup check at its enable pin: the worst ten paths, then every
# gate's slack, failing ones first.
proc report_gating_checks {file} {
    set pins [gate_pins GATE]
    set channel [open $file w]
    set rows {}
    foreach pin $pins {
        lappend rows [list [get_property $pin slack_max] [get_full_name $pin]]
    }
    set rows [lsort -real -index 0 $rows]
    set failing [llength [lsearch -all -inline -regexp $rows {^-}]]
    puts $channel [format "gating checks: %d gates, worst slack %.3f ns, %d failing" [llength $pins] \
        [lindex $rows 0 0] $failing]
    sta::redirect_string_begin
    report_checks -to $pins -group_path_count 10 -digits 3
    puts $channel [sta::redirect_string_end]
    foreach row $rows {
        puts $channel [format "%8.3f %s" {*}$row]
    }
    close $channel
    puts [format "gating checks: %d gates, worst slack %.3f ns, %d failing" [llength $pins] [lindex $rows 0 0] $failing]
}

proc save_design {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
