# gatesyn tools/synth_gating.tcl: tools/synth.tcl with clock gates inferred from the registers' enables
# SYNTH_GATE_CELL names the gate, SYNTH_GATE_MIN_BITS the smallest gated group, SYNTH_GATE_EXCEPT a file
# of registers that keep the ungated tree, and SYNTH_GATING_SDC the constraints read after SYNTH_SDC.

# The functional constraints leave their reset exceptions out under this variable.
set gating_synthesis 1

rename read_sdc read_sdc_alone
proc read_sdc {args} {
    read_sdc_alone {*}$args
    read_sdc_alone $::env(SYNTH_GATING_SDC)
}

rename synthesize synthesize_ungated
proc synthesize {args} {
    set except {}
    set channel [open $::env(SYNTH_GATE_EXCEPT)]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend except $line
        }
    }
    close $channel
    puts "synth_gating: [llength $except] registers kept on the ungated tree"
    # The RTL's own gates stay as they are, and nothing behind them gets a second gate.
    set_clock_gating -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_MIN_BITS) -not_behind_gates \
        -except $except
    synthesize_ungated {*}$args
}

rename write_netlist write_netlist_alone
proc write_netlist {args} {
    write_netlist_alone {*}$args
    set out $::env(SYNTH_OUT)
    write_register_record $out/registers.tsv
    write_hints $out/hints
}

source [file join [file dirname [info script]] synth.tcl]
