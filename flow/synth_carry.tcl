#===============================================================================
# synth_carry.tcl: carry trees of cells for the lane sums
#===============================================================================
# ABC's area recovery folds a generic prefix tree back into a MAJ ripple, so
# the adders on the worst paths get their carry tree as Liberty cells, which
# ABC keeps. Every other adder stays on the stock map of synthesis. The map
# runs here, before flattening, since the synthesis script has no later hook
# ahead of its own $lcu map and drops the src attributes after this step.

# Adders by the wire or register that takes their sum, one each in every lane.
# The mean sum feeds the differences, and a tree behind its ripple would wait
# for its last bit.
set carry_registers {c0_b c1_b c2_b mean_sum difference0_d difference1_d difference2_d score_h}
set carry_lanes     [split [string trim [tee -q -s result.string select -list-mod *dpe_lane]] \n]

if {![llength $carry_lanes]} {
    error "synth_carry: no dpe_lane module"
}

#-------------------------------------------------------------------------------
# Selection
#-------------------------------------------------------------------------------
# Yosys names a parameterized lane $paramod$<hash>\dpe_lane, so the module
# pattern ends on the name. opt_clean first merges each named wire with the
# output it aliases.
yosys opt_clean *dpe_lane
set carry_wires [lmap register $carry_registers { string cat *dpe_lane/w:$register }]
set carry_union [lrepeat [expr {[llength $carry_wires] - 1}] %u]
yosys select -set carry_adders {*}$carry_wires {*}$carry_union %ci1:+\[Q\] %ci1:+\[D\] %ci1:+\[Y\] t:\$add t:\$sub %u %i

foreach object [split [string trim [tee -q -s result.string select -list @carry_adders]] \n] {
    dict incr carry_found [lindex [split $object /] 0]
}
foreach lane $carry_lanes {
    dict incr carry_found $lane 0
    if {[dict get $carry_found $lane] != [llength $carry_registers]} {
        error "synth_carry: $lane holds [dict get $carry_found $lane] of the [llength $carry_registers] adders"
    }
}
set carry_count [expr {[llength $carry_registers] * [llength $carry_lanes]}]
yosys select -assert-count $carry_count @carry_adders

# The steps below take every $alu and $lcu of the design as theirs.
yosys select -assert-none t:\$alu t:\$lcu

#-------------------------------------------------------------------------------
# Map
#-------------------------------------------------------------------------------
# The $lcu waits for the cell map until opt_expr has folded the constant top
# bits of the sums, so that no cell merges constants.
yosys wreduce @carry_adders
yosys alumacc @carry_adders
yosys select -assert-count $carry_count t:\$alu
yosys techmap -dont_map \$lcu -map +/techmap.v t:\$alu
yosys opt_expr *dpe_lane
yosys select -assert-count $carry_count t:\$lcu
yosys techmap -map $::env(DPE_CARRY_MAP) t:\$lcu
yosys select -assert-none t:\$lcu
yosys opt_clean

set carry_cells [lindex [tee -q -s result.string select -count t:AO21x1_ASAP7_75t_L t:AND2x2_ASAP7_75t_L] 0]
puts "synth_carry: $carry_count adders in [llength $carry_lanes] lanes, $carry_cells tree cells"
yosys select -clear
