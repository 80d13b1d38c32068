#===============================================================================
# global_route.tcl: cells and margin of the repair after global route
#===============================================================================
# The stage applies DONT_USE_CELLS again just before its repair, so the list
# is rewritten here without the SLVT cells, for setup, and the delay cells
# (HB), for hold.

set grt_barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    set name [get_name $cell]
    if {![string match *_ASAP7_75t_SL $name] && ![string match HB*_ASAP7_75t_L $name]} {
        lappend grt_barred $name
    }
}
set ::env(DONT_USE_CELLS) [lsort -unique $grt_barred]
unset_dont_use [get_lib_cells {*_ASAP7_75t_SL HB*_ASAP7_75t_L}]
puts "global_route: [llength $::env(DONT_USE_CELLS)] cells barred from repair"

# Setup lost 8.5 ps in R6 and 11.7 ps in R10 from the repair here to the
# extracted routed database, so this repair keeps 15 ps in hand.
set ::env(SETUP_SLACK_MARGIN) 15
