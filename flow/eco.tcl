#===============================================================================
# eco.tcl: timing repair on the routed dpe database
#===============================================================================

# The project SDC is read once, with the tree built, because the written
# SDC of the final stage and the project SDC together crash the timer.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb eco_start.sdc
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

# A port whose net meets logic with no buffer gets one at the port. Hold
# repair had buffered every scan input but one, which the stitch left bare.
set core [$block getCoreArea]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match TIE* $master]} {
            set bare 0
            break
        }
        if {![regexp {^(BUF|HB)} $master]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {double(min(max([$pin xMin], [$core xMin]), [$core xMax])) / $dbu}]
    set y [expr {double(min(max([$pin yMin], [$core yMin]), [$core yMax])) / $dbu}]
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -location [list $x $y] -buffer_name port_buffer_$name
    puts "eco: port buffer on [$bterm getName]"
}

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
