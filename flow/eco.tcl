#===============================================================================
# eco.tcl: extraction and slack of the routed dpe database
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
# Extraction rewrites the wires of the database that it runs on, and the
# detailed router then finds violations among nets that the ECO never touched.
# This session writes the SPEF only, and eco_apply.tcl edits a fresh copy.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_start.spef
write_spef $spef

# One SPEF read without a corner leaves the fast corner on the slow values, so
# each corner reads it on its own.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

puts "eco: extracted timing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
