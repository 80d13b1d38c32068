#===============================================================================
# carry_equiv.tcl: carry tree map against the stock adder map
#===============================================================================
# Usage: MAP=<cell map> KEEP=<synth_keep.tcl> CARRY=<synth_carry.tcl>
#        LIBS=<Liberty files> LANE=<dpe_lane.v> WORK=<folder>
#        yosys -c carry_equiv.tcl
# Proves additions and subtractions of 1 to 33 bits through the cell map, and
# the lane with its selected adders, equal to the stock map of Yosys. Exits
# with an error on any difference.

yosys -import

foreach name {MAP KEEP CARRY LIBS LANE WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "carry_equiv: $name is not set"
    }
}
set ::env(DPE_CARRY_MAP) $::env(MAP)
file mkdir $::env(WORK)

#-------------------------------------------------------------------------------
# Sources
#-------------------------------------------------------------------------------
# The lane's clock gates become wires, since the check is of the datapath.
set source [open $::env(WORK)/adders.v w]
for {set width 1} {$width <= 33} {incr width} {
    foreach {op name} {+ add - sub} {
        puts $source "module ${name}_$width (input \[[expr {$width - 1}]:0\] a, b, input c, output \[$width:0\] y);"
        puts $source "  assign y = {1'b0, a} $op {1'b0, b} $op c;"
        puts $source "endmodule"
    }
}
puts $source "module dpe_clock_gate (input clk, enable, rst, test_enable, output gated_clk);"
puts $source "  assign gated_clk = clk;"
puts $source "endmodule"
close $source

read_verilog $::env(WORK)/adders.v
read_verilog -sv $::env(LANE)
hierarchy -check
source $::env(KEEP)
flatten dpe_lane
delete dpe_clock_gate

#-------------------------------------------------------------------------------
# Gold copies on the stock map, gate copies on the cell map
#-------------------------------------------------------------------------------
set modules [split [string trim [tee -q -s result.string select -list-mod add_* sub_* dpe_lane]] \n]
select -set sweep add_* sub_*
# The gold names do not end on dpe_lane, so the carry hook leaves them alone.
foreach module $modules {
    copy $module ${module}_gold
}

# The adders of the width sweep go through the same steps as the lane's.
wreduce @sweep
alumacc @sweep
techmap -dont_map \$lcu -map +/techmap.v @sweep t:\$alu %i
opt_expr @sweep
techmap -map $::env(MAP) @sweep t:\$lcu %i
select -clear
source $::env(CARRY)

# Liberty cells as logic, so that flatten takes the trees apart
foreach lib $::env(LIBS) {
    read_liberty -overwrite -ignore_miss_func $lib
}
wreduce
alumacc
techmap
opt -fast
flatten
opt_clean

#-------------------------------------------------------------------------------
# Equivalence
#-------------------------------------------------------------------------------
foreach module $modules {
    equiv_make ${module}_gold $module equiv_$module
}
select -set equivs equiv_*
equiv_simple -seq 1 @equivs
equiv_induct @equivs
equiv_status -assert @equivs
puts "carry_equiv: PASS, [llength $modules] modules equal to the stock map"
