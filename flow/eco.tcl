#===============================================================================
# eco.tcl: timing repair on the routed dpe database
#===============================================================================

# The project SDC is read once, with the tree built, because the written
# SDC of the final stage and the project SDC together crash the timer.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb eco_start.sdc
set_propagated_clock [all_clocks]

#-------------------------------------------------------------------------------
# Extracted parasitics at both corners
#-------------------------------------------------------------------------------
# One SPEF read without a corner leaves the fast corner on the slow values, so
# each corner reads it on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_start.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

#-------------------------------------------------------------------------------
# Repair by threshold voltage
#-------------------------------------------------------------------------------
# LVT and SLVT twins share one footprint and pin shapes, so a swap leaves every
# cell and wire in place. The global router must be open while cells change
# master, or its callback crashes, and closing it removes the wires of the
# nets it marked. This session therefore only lists the swaps, and
# eco_apply.tcl makes them in a session without the router.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -sequence vt_swap -setup_margin 2 -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
        puts $swaps "$name $master"
    }
}
close $swaps
