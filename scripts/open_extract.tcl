# Nominal extraction of a routed layout by the open extractor, from its DEF, as sign-off extracts it.
# Extraction prices each cut by the database, which does not take the LEF's RESISTANCE: set it from there.
# Environment: LAYOUT_DEF, EXTRACT_LEFS (technology LEF first), EXTRACT_RULES, EXTRACT_SPEF.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set channel [open [lindex $::env(EXTRACT_LEFS) 0]]
set layer ""
set cut 0
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr cuts
    }
}
close $channel
if {!$cuts} {
    error "open_extract: no cut resistance in [lindex $::env(EXTRACT_LEFS) 0]"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
