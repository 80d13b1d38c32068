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
# Clock arrivals at the registers
#-------------------------------------------------------------------------------
set cts_clock_buffers {}
dict set cts_sum clk  {0.0 0.0 0}
dict set cts_sum hclk {0.0 0.0 0}
foreach inst [$cts_block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        lappend cts_clock_buffers $inst
    }
    if {![cts_register $inst]} {
        continue
    }
    set root [cts_root [$inst findITerm CLK]]
    set clock [expr {$root eq "hclk" ? "hclk" : "clk"}]
    lassign [dict get $cts_sum $clock] slow fast count
    dict set cts_sum $clock [list [expr {$slow + [cts_arrival $inst CLK slow]}] \
                                  [expr {$fast + [cts_arrival $inst CLK fast]}] [incr count]]
}
foreach clock {clk hclk} {
    lassign [dict get $cts_sum $clock] slow fast count
    dict set cts_mean $clock [list [expr {$slow / $count}] [expr {$fast / $count}]]
    puts [format "clock_tree_repair: %s mean arrival %.1f ps slow, %.1f ps fast, %d registers" \
              $clock [expr {$slow / $count}] [expr {$fast / $count}] $count]
}

#-------------------------------------------------------------------------------
# SRAM clocks on the register tree
#-------------------------------------------------------------------------------
# An SRAM input needs 50 ps of hold at every corner. Each SRAM clock pin gets
# a buffer of its own, fed from the ungated trunk where it arrives about 40 ps
# before the register mean at the fast corner, so that a flop beside the SRAM
# holds its inputs without repair. The read paths gain the same time.
set cts_sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set cts_sram_target [expr {[lindex [dict get $cts_mean clk] 1] - 40.0}]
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
    set mean  [lindex [dict get $cts_mean [expr {$root eq "hclk" ? "hclk" : "clk"}]] 0]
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
