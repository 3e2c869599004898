# The layout tool writes a newer database than sign-off reads, so the frozen layout's database for the
# ECO comparison is read back from its DEF with the views it was signed off with.
foreach lef $::env(FROZEN_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_db $::env(LAYOUT_ODB)
