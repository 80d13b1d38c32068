#===============================================================================
# clock_tree.tcl: clock wire model, SRAM clocks and clk trunk
#===============================================================================

# The router gave R3's clock 58% of its wire on M2 and M3 (leaves) and 37% on
# M4 and M5 (trunks). The model is the length-weighted mean of those layers,
# 31.9 ohm/um and 0.174 fF/um, where M5 alone gave 19.3 ohm/um.
set_wire_rc -clock -resistance 0.0319 -capacitance 0.1737

set trunk_block [ord::get_db_block]
set trunk_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set ::trunk_core  [$trunk_block getCoreArea]

# The tree builder puts the SRAM clock pins on its macro tree, apart from the
# registers, and clocked them up to 150 ps away from the register mean in R3.
# They leave the clock net here, and clock_tree_repair.tcl hangs each one on
# the register tree at the arrival that its input hold needs.
set ::dpe_sram_clocks {}
foreach inst [$trunk_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "clock_tree: [$inst getName] has no clock"
    }
    lappend ::dpe_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock_tree: [llength $::dpe_sram_clocks] SRAM clock pins off the clock net"

#-------------------------------------------------------------------------------
# Branches of clk
#-------------------------------------------------------------------------------
# Each clock gate is a branch, and the free registers form one more branch in
# each region. Gates move to the centre of their registers, so that the tree
# below them starts in the middle of its sinks.
proc trunk_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc trunk_sinks {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A point over a macro or its row halo moves to the nearest edge outside it.
set ::trunk_macros {}
set trunk_halo [expr {round(2.16 * $trunk_dbu)}]
foreach inst [$trunk_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::trunk_macros [list [expr {[$box xMin] - $trunk_halo}] [expr {[$box yMin] - $trunk_halo}] \
                                     [expr {[$box xMax] + $trunk_halo}] [expr {[$box yMax] + $trunk_halo}]]
    }
}

proc trunk_place {inst x y} {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach macro $::trunk_macros {
        lassign $macro x1 y1 x2 y2
        if {$x + $width > $x1 && $x < $x2 && $y + $height > $y1 && $y < $y2} {
            set moves [list [list [expr {$x + $width - $x1}] [expr {$x1 - $width}] $y] \
                            [list [expr {$x2 - $x}] $x2 $y] \
                            [list [expr {$y + $height - $y1}] $x [expr {$y1 - $height}]] \
                            [list [expr {$y2 - $y}] $x $y2]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    set x [expr {min(max($x, [$::trunk_core xMin]), [$::trunk_core xMax] - $width)}]
    set y [expr {min(max($y, [$::trunk_core yMin]), [$::trunk_core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set trunk_clock [$trunk_block findNet clk]
set trunk_gates {}
set trunk_free  {}
foreach iterm [trunk_sinks $trunk_clock] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set sinks [trunk_sinks [[$inst findITerm GCLK] getNet]]
        lassign [trunk_centre $sinks] x y
        trunk_place $inst $x $y
        lappend trunk_gates [list $inst [llength $sinks] $x $y]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend trunk_free $iterm
    } else {
        error "clock_tree: clk drives [$inst getName] ($master)"
    }
}

#-------------------------------------------------------------------------------
# Regions
#-------------------------------------------------------------------------------
# Four regions: the core splits at the median x of the registers, and each
# half at its own median y.
set trunk_registers {}
foreach iterm [trunk_sinks $trunk_clock] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        foreach sink [trunk_sinks $net] {
            lappend trunk_registers [[$sink getInst] getLocation]
        }
    } else {
        lappend trunk_registers [$inst getLocation]
    }
}

proc trunk_median {points index} {
    set values [lsort -integer [lmap point $points {lindex $point $index}]]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set ::trunk_split_x [trunk_median $trunk_registers 0]
set trunk_west {}
set trunk_east {}
foreach point $trunk_registers {
    if {[lindex $point 0] < $::trunk_split_x} {
        lappend trunk_west $point
    } else {
        lappend trunk_east $point
    }
}
set ::trunk_split_west [trunk_median $trunk_west 1]
set ::trunk_split_east [trunk_median $trunk_east 1]

proc trunk_region {x y} {
    if {$x < $::trunk_split_x} {
        return [expr {$y < $::trunk_split_west ? "south_west" : "north_west"}]
    }
    return [expr {$y < $::trunk_split_east ? "south_east" : "north_east"}]
}
puts [format "clock_tree: regions split at x %.1f, y %.1f west and %.1f east" \
          [expr {double($::trunk_split_x) / $trunk_dbu}] [expr {double($::trunk_split_west) / $trunk_dbu}] \
          [expr {double($::trunk_split_east) / $trunk_dbu}]]

#-------------------------------------------------------------------------------
# Free branches
#-------------------------------------------------------------------------------
# The free registers of a region hang on a buffer of their own at the trunk
# level of the clock gates, so that both kinds of branch start one cell below
# the hub.
set trunk_free_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set trunk_branches [dict create]
foreach gate $trunk_gates {
    lassign $gate inst count x y
    dict lappend trunk_branches [trunk_region $x $y] [list [$inst findITerm CLK] $x $y $count]
}

set trunk_by_region [dict create]
foreach iterm $trunk_free {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend trunk_by_region [trunk_region $x $y] $iterm
}
set trunk_branch_nets [lmap gate $trunk_gates {[[lindex $gate 0] findITerm GCLK] getNet}]
dict for {region iterms} $trunk_by_region {
    set buffer [odb::dbInst_create $trunk_block $trunk_free_master "clk_free_$region"]
    set net    [odb::dbNet_create $trunk_block "clknet_free_$region"]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lassign [trunk_centre $iterms] x y
    trunk_place $buffer $x $y
    dict lappend trunk_branches $region [list [$buffer findITerm A] $x $y [llength $iterms]]
    lappend trunk_branch_nets $net
}

#-------------------------------------------------------------------------------
# Root, centre and hubs
#-------------------------------------------------------------------------------
# The root buffer stands at the clock pin, so that the SoC's driver sees one
# pin and no wire. It drives a centre buffer at the middle of the register
# mass, and the centre drives one hub a region, each at the centre of its
# branches weighted by their register counts.
proc trunk_buffer {name input x y} {
    set master [[ord::get_db] findMaster $::trunk_master]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set net  [odb::dbNet_create [ord::get_db_block] [string map {clk_ clknet_} $name]]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    trunk_place $inst $x $y
    return $net
}

set ::trunk_master BUFx24_ASAP7_75t_SL
set trunk_pin  [[$trunk_block findBTerm clk] getBBox]
set trunk_root [trunk_buffer clk_root $trunk_clock [$trunk_pin xMin] [$trunk_pin yMin]]

# Centre of points {x y count ...}, weighted by their register counts
proc trunk_weighted {points} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0
    foreach {x y count} $points {
        set sum_x [expr {$sum_x + $count * $x}]
        set sum_y [expr {$sum_y + $count * $y}]
        incr total $count
    }
    return [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}] $total]
}

set trunk_hubs {}
dict for {region branches} $trunk_branches {
    lappend trunk_hubs [list $region {*}[trunk_weighted [concat {*}[lmap branch $branches {lrange $branch 1 3}]]]]
}
lassign [trunk_weighted [concat {*}[lmap hub $trunk_hubs {lrange $hub 1 3}]]] x y
set trunk_centre [trunk_buffer clk_centre $trunk_root $x $y]
puts [format "clock_tree: centre at %6.1f %6.1f" [expr {double($x) / $trunk_dbu}] [expr {double($y) / $trunk_dbu}]]

foreach hub $trunk_hubs {
    lassign $hub region x y count
    set net [trunk_buffer "clk_hub_$region" $trunk_centre $x $y]
    foreach branch [dict get $trunk_branches $region] {
        set iterm [lindex $branch 0]
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "clock_tree: hub %-10s at %6.1f %6.1f, %2d branches, %4d registers" $region \
              [expr {double($x) / $trunk_dbu}] [expr {double($y) / $trunk_dbu}] \
              [llength [dict get $trunk_branches $region]] $count]
}
detailed_placement

#-------------------------------------------------------------------------------
# Tree builder below the branches
#-------------------------------------------------------------------------------
# Given the branch nets, the tree builder leaves the trunk alone. A net that
# it is not given gets no tree, so hclk is named too. Trials on the R9
# placement set the cells. SLVT above the leaves took about 40 ps off the mean
# arrival against LVT, and BUFx16f was 8 ps faster than BUFx24 there. LVT BUFx8
# leaves of up to 24 registers within 40 um, with no dummy loads, took the
# clock power of the tree from 13.5 to 7.6 mW (TT, activity 0.1 at the inputs)
# for 5 ps more than SLVT leaves.
lappend trunk_branch_nets [$trunk_block findNet hclk]
set trunk_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set trunk_barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    if {[get_name $cell] ni $trunk_buffers} {
        lappend trunk_barred [get_name $cell]
    }
}
set ::env(DONT_USE_CELLS) [lsort -unique $trunk_barred]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 \
                         -sink_clustering_size 24 -sink_clustering_max_diameter 40 -dont_use_dummy_load \
                         -sink_clustering_buffer BUFx8_ASAP7_75t_L -buf_list [lrange $trunk_buffers 1 end] \
                         -clk_nets [join [lmap net $trunk_branch_nets {$net getName}]]]
puts "clock_tree: [llength $trunk_branch_nets] branch nets to the tree builder"
