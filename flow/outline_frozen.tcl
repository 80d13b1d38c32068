#===============================================================================
# outline_frozen.tcl: die and core of RTL freeze
#===============================================================================
# The outline stays that of RTL freeze whatever the synthesized area, so that
# a change in synthesis moves no macro or pin.

set ::env(DIE_AREA)  $::env(DPE_FROZEN_DIE)
set ::env(CORE_AREA) $::env(DPE_FROZEN_CORE)

set outline_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set outline_area [expr {$outline_area + double([$master getWidth]) * [$master getHeight]}]
}
set outline_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(DPE_FROZEN_CORE) x_low y_low x_high y_high
puts [format "outline: synthesized area %.1f um2, utilization %.2f%% in the frozen core" \
    [expr {$outline_area / $outline_dbu / $outline_dbu}] \
    [expr {100.0 * $outline_area / $outline_dbu / $outline_dbu / (($x_high - $x_low) * ($y_high - $y_low))}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
