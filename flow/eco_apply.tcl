#===============================================================================
# eco_apply.tcl: threshold-voltage swaps on the routed dpe database
#===============================================================================

read_db $::env(RESULTS_DIR)/../base/6_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: cannot swap $name to $master_name"
    }
    if {[regsub {_SL$} $master_name _L] ne [regsub {_SL$} [[$inst getMaster] getName] _L]} {
        error "eco_apply: $name is [[$inst getMaster] getName], not a twin of $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "eco_apply: $count cells swapped"

# Every net keeps its wires
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "eco_apply: [$net getName] has no wires"
    }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
