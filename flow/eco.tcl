#===============================================================================
# eco.tcl: timing repair on the routed dpe database
#===============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc

set ::clock_tree_built 1
source $::env(DPE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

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
# Repair
#-------------------------------------------------------------------------------
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

detailed_placement
check_placement -verbose

# Nets on a new, moved or resized cell lose their wires and are routed again
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: $touched nets rerouted"

global_route -end_incremental

#-------------------------------------------------------------------------------
# Detailed route and fill
#-------------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
