#===============================================================================
# clock_tree_repair.tcl: SRAM clocks, port registers and repair after the tree
#===============================================================================
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here before setup and hold repair.

set ::clock_tree_built 1
source $::env(DPE_SDC)
estimate_parasitics -placement

set cts_block [ord::get_db_block]
set cts_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc cts_pin {inst name} {
    return [get_pins "[$inst getName]/$name"]
}

proc cts_arrival {inst name corner} {
    set value [get_property [cts_pin $inst $name] [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]]
    if {![string is double -strict $value]} {
        error "clock_tree_repair: no clock arrival at [$inst getName]/$name"
    }
    return $value
}

proc cts_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Gate or port at the root of a clock pin's branch
proc cts_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc cts_distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

#-------------------------------------------------------------------------------
# Clock network by query
#-------------------------------------------------------------------------------
# Buffers, clock gates and registers are found by walking the nets down from
# the clock ports, not by their names.
proc cts_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc cts_output {inst} {
    foreach name {Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc cts_registers_below {net} {
    set registers {}
    foreach iterm [cts_loads $net] {
        set inst [$iterm getInst]
        if {[cts_register $inst]} {
            lappend registers $inst
        } elseif {[cts_output $inst] ne "NULL"} {
            lappend registers {*}[cts_registers_below [cts_output $inst]]
        }
    }
    return $registers
}

proc cts_buffers_below {net} {
    set buffers {}
    foreach iterm [cts_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && [cts_output $inst] ne "NULL"} {
            lappend buffers $inst {*}[cts_buffers_below [cts_output $inst]]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend buffers {*}[cts_buffers_below [cts_output $inst]]
        }
    }
    return $buffers
}

proc cts_mean {insts corner} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [cts_arrival $inst CLK $corner]}]
    }
    return [expr {$sum / [llength $insts]}]
}

#-------------------------------------------------------------------------------
# Clock arrivals at the registers
#-------------------------------------------------------------------------------
proc cts_report_means {} {
    foreach clock {clk hclk} {
        set registers [cts_registers_below [[ord::get_db_block] findNet $clock]]
        dict set ::cts_mean $clock [list [cts_mean $registers slow] [cts_mean $registers fast]]
        puts [format "clock_tree_repair: %s mean arrival %.1f ps slow, %.1f ps fast, %d registers" $clock \
                  {*}[dict get $::cts_mean $clock] [llength $registers]]
    }
}
cts_report_means

#-------------------------------------------------------------------------------
# Branch balance
#-------------------------------------------------------------------------------
# The branches are the clock gates and the free-register buffers on the hubs.
# A gate whose registers spread over much of the core has a deep leaf tree and
# arrives late: one more than 30 ps after the mean moves from its hub to the
# centre, one level up the trunk. Then every branch, gated or free, whose
# registers arrive more than 15 ps before that mean at SS gets one buffer more
# ahead of it in each pass. In R10, which balanced only the free branches, a
# lane register launched 78 ps after the capturing compare gate's register
# and set the worst setup path.
set cts_hubs {}
set cts_net [[$cts_block findNet clk] getName]
foreach level {root centre} {
    set next {}
    foreach name $cts_net {
        foreach iterm [cts_loads [$cts_block findNet $name]] {
            lappend next [[cts_output [$iterm getInst]] getName]
        }
    }
    set cts_net $next
}
foreach name $cts_net {
    foreach iterm [cts_loads [$cts_block findNet $name]] {
        lappend cts_hubs [$iterm getInst]
    }
}

set cts_mean_slow [lindex [dict get $::cts_mean clk] 0]
set cts_raised 0
foreach hub $cts_hubs {
    set centre [[$hub findITerm A] getNet]
    foreach iterm [cts_loads [cts_output $hub]] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set late [expr {[cts_mean [cts_registers_below [cts_output $inst]] slow] - $cts_mean_slow}]
        if {$late > 30.0} {
            puts [format "clock_tree_repair: %s %.1f ps after the mean, fed from the centre" [$inst getName] $late]
            $iterm disconnect
            $iterm connect $centre
            incr cts_raised
        }
    }
}
if {$cts_raised} {
    estimate_parasitics -placement
    cts_report_means
}

set cts_target [lindex [dict get $::cts_mean clk] 0]
set cts_delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set cts_delays 0
for {set pass 0} {$pass < 6} {incr pass} {
    set added 0
    foreach hub $cts_hubs {
        foreach iterm [cts_loads [cts_output $hub]] {
            set inst  [$iterm getInst]
            set early [expr {$cts_target - [cts_mean [cts_registers_below [cts_output $inst]] slow]}]
            if {$early <= 15.0} {
                continue
            }
            set buffer [odb::dbInst_create $cts_block $cts_delay_master "clk_delay_$cts_delays"]
            set net    [odb::dbNet_create $cts_block "clknet_delay_$cts_delays"]
            $net setSigType CLOCK
            $iterm disconnect
            [$buffer findITerm A] connect [cts_output $hub]
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            incr cts_delays
            incr added
        }
    }
    puts "clock_tree_repair: balance pass $pass, $added branches delayed"
    if {!$added} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
cts_report_means

#-------------------------------------------------------------------------------
# SRAM clocks on the register tree
#-------------------------------------------------------------------------------
# An SRAM input needs 50 ps of hold at every corner. Each SRAM clock pin gets
# a buffer of its own, fed from the ungated trunk where it arrives about 40 ps
# before the register mean at the fast corner, so that a flop beside the SRAM
# holds its inputs without repair. The read paths gain the same time.
set cts_sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set cts_sram_target [expr {[lindex [dict get $::cts_mean clk] 1] - 40.0}]
set cts_clock_buffers [concat [cts_buffers_below [$cts_block findNet clk]] [cts_buffers_below [$cts_block findNet hclk]]]
set cts_taps {}
foreach inst $cts_clock_buffers {
    set output [$inst findITerm Y]
    if {[cts_root [$inst findITerm A]] eq "clk" && [$output getNet] ne "NULL"} {
        lappend cts_taps [list $inst [cts_arrival $inst Y fast]]
    }
}

set index 0
foreach entry $::dpe_sram_clocks {
    lassign $entry sram_name net_name
    set sram [$cts_block findInst $sram_name]
    set pin_box [[$sram findITerm clk] getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]

    # Buffer delay and its wire are about 15 ps at the fast corner
    set best ""
    set best_score 1e9
    foreach tap $cts_taps {
        lassign $tap inst arrival
        set distance [expr {double([cts_distance $inst $x $y]) / $cts_dbu}]
        set score [expr {abs($arrival + 15.0 - $cts_sram_target) + 0.3 * $distance}]
        if {$score < $best_score} {
            set best $tap
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "clock_tree_repair: no clock tap for $sram_name"
    }

    set buffer [odb::dbInst_create $cts_block $cts_sram_buffer "sram_clkbuf_$index"]
    set net [odb::dbNet_create $cts_block "sram_clknet_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[[lindex $best 0] findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    $buffer setLocation [expr {max($x - [$cts_sram_buffer getWidth], [[$cts_block getCoreArea] xMin])}] $y
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
estimate_parasitics -placement
foreach entry $::dpe_sram_clocks {
    set sram [$cts_block findInst [lindex $entry 0]]
    puts [format "clock_tree_repair: %s clock at %.1f ps slow, %.1f ps fast" [$sram getName] \
              [cts_arrival $sram clk slow] [cts_arrival $sram clk fast]]
}

#-------------------------------------------------------------------------------
# Port registers near the mean arrival
#-------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, and a register on a port
# path must lie within 50 ps of it. A port register more than 15 ps away at
# the slow corner moves to a leaf net of its own gate within 25 um whose
# sinks lie nearer the mean. A leaf takes at most 24 registers, because the
# first form of this step hung 65 stream registers on one buffer (R4).
set cts_inputs [get_ports {s_axis_t* hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in*}]
set cts_port_pins {}
foreach path [find_timing_paths -from $cts_inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend cts_port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend cts_port_pins [get_property $path startpoint]
}
set cts_port_registers {}
foreach pin $cts_port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [cts_register [$iterm getInst]]} {
        dict set cts_port_registers [[$iterm getInst] getName] [$iterm getInst]
    }
}

# Leaf nets: clock buffer outputs that clock registers and nothing else
set cts_leaf_limit 24
set cts_leaves {}
set cts_load {}
foreach inst $cts_clock_buffers {
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[cts_register $load]} {
            lappend sinks [cts_arrival $load CLK slow]
        } elseif {![string match clkload* [$load getName]]} {
            set leaf 0
        }
    }
    if {$leaf && [llength $sinks]} {
        set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
        dict lappend cts_leaves [cts_root [$inst findITerm A]] [list $net $inst $mean]
        dict set cts_load [$net getName] [llength $sinks]
    }
}

set cts_moved 0
dict for {name inst} $cts_port_registers {
    set clock_pin [$inst findITerm CLK]
    set root  [cts_root $clock_pin]
    set mean  [lindex [dict get $::cts_mean [expr {$root eq "hclk" ? "hclk" : "clk"}]] 0]
    set error [expr {[cts_arrival $inst CLK slow] - $mean}]
    if {abs($error) <= 15.0 || ![dict exists $cts_leaves $root]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [dict get $cts_leaves $root] {
        lassign $leaf net driver leaf_mean
        if {[cts_distance $driver $x $y] <= 25 * $cts_dbu && abs($leaf_mean - $mean) < abs($error)
            && [dict get $cts_load [$net getName]] < $cts_leaf_limit} {
            set error [expr {$leaf_mean - $mean}]
            set best $net
        }
    }
    if {$best ne ""} {
        set old [[$clock_pin getNet] getName]
        if {[dict exists $cts_load $old]} {
            dict incr cts_load $old -1
        }
        $clock_pin disconnect
        $clock_pin connect $best
        dict incr cts_load [$best getName]
        incr cts_moved
    }
}
puts "clock_tree_repair: [dict size $cts_port_registers] port registers, $cts_moved moved to another leaf,\
      at most [tcl::mathfunc::max {*}[dict values $cts_load]] registers on a leaf"
estimate_parasitics -placement

#-------------------------------------------------------------------------------
# Setup and hold repair
#-------------------------------------------------------------------------------
# R3 lost 15.4 ps of setup from placement to global route, so the repair
# here keeps 15 ps in hand.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_last_gasp -verbose

# A flop whose QN feeds the next flop's SI has 10 to 15 ps of hold at FF on
# the scan hop, under the margin, so each hop took a delay cell. A launch flop
# with setup to spare on both sides becomes RVT instead, whose slower
# clock-to-output covers the hop.
set cts_rvt_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set cts_rvt {}
foreach inst [$cts_block getInsts] {
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
        continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL" || [lsearch -exact [lmap iterm [cts_loads $output] {[$iterm getMTerm] getName}] SI] < 0} {
        continue
    }
    set slack [tcl::mathfunc::min {*}[lmap name {QN D} {get_property [cts_pin $inst $name] slack_max}]]
    if {$slack > 60.0} {
        lappend cts_rvt $inst
    }
}
foreach inst $cts_rvt {
    $inst swapMaster $cts_rvt_master
}
estimate_parasitics -placement
puts "clock_tree_repair: [llength $cts_rvt] scan-hop launch flops to RVT"
report_worst_slack -max -digits 1

# Hold is repaired to HOLD_SLACK_MARGIN beyond the 8 ps uncertainty of the
# SDC, at both corners. The delay cells (HB) are released for it alone.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
