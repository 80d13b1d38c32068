#===============================================================================
# clock_tree_repair.tcl: constraints again and repair after the tree
#===============================================================================
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here before setup and hold repair.

set ::clock_tree_built 1
source $::env(DPE_SDC)
estimate_parasitics -placement

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper -setup -skip_last_gasp
# Hold is repaired to HOLD_SLACK_MARGIN beyond the 8 ps uncertainty of the
# SDC, at both corners. At 5 ps, 24 short scan and register paths still missed
# hold by up to 6.5 ps at FF with extracted parasitics after routing.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
