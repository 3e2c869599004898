# The last step of flow/handoff.tcl cuts the abstract back to an L-shaped die and stops on any other.
# A rectangle's abstract needs no cut, so only the steps before it are run. That script is left as it
# is, so that the hand-offs of the L-shaped layouts keep their sums.
set channel [open flow/handoff.tcl]
set steps [read $channel]
close $channel
set notch_step [string first "\n# abstract over the notch\n" $steps]
if {$notch_step < 0} {
    error "handoff: no notch step in flow/handoff.tcl"
}
eval [string range $steps 0 $notch_step]

# outline
# The database closes a rectangle's outline, so it is compared with the die's box corner by corner.
if {$corner eq "slow" && $mode eq "func"} {
    set box [[ord::get_db_block] getDieArea]
    foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x ni [list [$box xMin] [$box xMax]] || $y ni [list [$box yMin] [$box yMax]]} {
            error "handoff: the die is not a rectangle: corner $x $y"
        }
    }
}
