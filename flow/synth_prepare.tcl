#===============================================================================
# synth_prepare.tcl: registers kept, then carry trees of cells
#===============================================================================

source $::env(DPE_SYNTH_KEEP)

source $::env(DPE_SYNTH_CARRY)
