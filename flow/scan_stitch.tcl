#===============================================================================
# scan_stitch.tcl: scan chains stitched by location
#===============================================================================
# Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 14 take the clk
# flops and chain 15 the hclk flops. The clk flops are cut into 15 strips of
# equal count, west to east. Each chain climbs the west half of its strip and
# comes back down the east half, so it starts and ends near the south pins.
# SDFH has QN only, so every stage inverts.

global stitch_block
set stitch_block [ord::get_db_block]

proc stitch_buffer {inst} {
    return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc stitch_clock {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Flop behind a data pin, through buffers
proc stitch_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![stitch_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Remove a tie cell whose net has no load left
proc stitch_drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

#-------------------------------------------------------------------------------
# Scan flops by domain
#-------------------------------------------------------------------------------
set stitch_domains [dict create clk {} hclk {}]
foreach inst [$stitch_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [stitch_clock [$inst findITerm CLK]]
    if {![dict exists $stitch_domains $clock]} {
        error "scan_stitch: [$inst getName] is clocked by '$clock'"
    }
    dict lappend stitch_domains $clock $inst
}

proc stitch_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc stitch_y {inst} {
    return [lindex [$inst getLocation] 1]
}

# Clock gate or port at the root of a flop's clock branch
proc stitch_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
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

# Flops of one clock gate stay together, because a shift from one gated
# branch to another sees the skew between the branches. In R3, chains that
# ran by location alone took 2,701 hold buffers on scan inputs. The groups of
# the strip's west half climb and those of its east half come back down.
proc stitch_order {insts} {
    set groups {}
    foreach inst $insts {
        dict lappend groups [stitch_gate $inst] $inst
    }
    set strip_x [lsort -integer [lmap inst $insts {stitch_x $inst}]]
    set middle  [lindex $strip_x [expr {[llength $strip_x] / 2}]]
    set up   {}
    set down {}
    dict for {gate members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            incr sum_x [stitch_x $inst]
            incr sum_y [stitch_y $inst]
        }
        set entry [list [expr {$sum_y / [llength $members]}] $gate $members]
        if {$sum_x / [llength $members] < $middle} {
            lappend up $entry
        } else {
            lappend down $entry
        }
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $up]] {
        set ranked [lmap inst [lindex $entry 2] {list [stitch_y $inst] [$inst getName] $inst}]
        foreach item [lsort -integer -index 0 [lsort -index 1 $ranked]] {
            lappend order [lindex $item 2]
        }
    }
    foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $down]] {
        set ranked [lmap inst [lindex $entry 2] {list [stitch_y $inst] [$inst getName] $inst}]
        foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

set stitch_chains {}
set clk_flops [lsort -command {apply {{a b} {expr {[stitch_x $a] - [stitch_x $b]}}}} [dict get $stitch_domains clk]]
set count [llength $clk_flops]
for {set i 0} {$i < 15} {incr i} {
    set first [expr {$i * $count / 15}]
    set last  [expr {($i + 1) * $count / 15 - 1}]
    lappend stitch_chains [stitch_order [lrange $clk_flops $first $last]]
}
lappend stitch_chains [stitch_order [dict get $stitch_domains hclk]]

#-------------------------------------------------------------------------------
# Chain ends
#-------------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer, that is a flop
# whose D comes from a flop of the other domain. Such a flop trades places with
# the one before it.
proc stitch_synchronizer {inst} {
    set source [stitch_source [$inst findITerm D]]
    if {$source eq "" || ![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
        return 0
    }
    return [expr {[stitch_clock [$source findITerm CLK]] ne [stitch_clock [$inst findITerm CLK]]}]
}

set fixed {}
foreach chain $stitch_chains {
    set last [expr {[llength $chain] - 1}]
    set index $last
    while {$index > 0 && [stitch_synchronizer [lindex $chain $index]]} {
        incr index -1
    }
    if {$index != $last} {
        set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] \
                          [list [lindex $chain $index]]]
    }
    lappend fixed $chain
}
set stitch_chains $fixed

#-------------------------------------------------------------------------------
# Stitch
#-------------------------------------------------------------------------------
global stitch_core_x1 stitch_core_y1 stitch_core_x2 stitch_core_y2
set stitch_port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stitch_core [$stitch_block getCoreArea]
set stitch_core_x1 [$stitch_core xMin]
set stitch_core_y1 [$stitch_core yMin]
set stitch_core_x2 [expr {[$stitch_core xMax] - [$stitch_port_buffer getWidth]}]
set stitch_core_y2 [expr {[$stitch_core yMax] - [$stitch_port_buffer getHeight]}]

proc stitch_place_at_pin {buffer bterm} {
    global stitch_core_x1 stitch_core_y1 stitch_core_x2 stitch_core_y2
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], $stitch_core_x1), $stitch_core_x2)}]
    set y [expr {min(max([$pin yMin], $stitch_core_y1), $stitch_core_y2)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

for {set i 0} {$i < 16} {incr i} {
    set chain [lindex $stitch_chains $i]
    if {![llength $chain]} {
        error "scan_stitch: chain $i is empty"
    }

    # Head: the scan_in port through its own port buffer. Hold repair buffered
    # every scan input but scan_in[6] in R3, so the buffer is placed here.
    set bterm [$stitch_block findBTerm "scan_in\[$i\]"]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $stitch_block "scan_in\[$i\]"]
        $bterm connect $port_net
    }
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [stitch_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        set head [[$buffer findITerm Y] getNet]
        if {$head eq "NULL"} {
            set head [odb::dbNet_create $stitch_block "scan_head_$i"]
            [$buffer findITerm Y] connect $head
        }
    } elseif {[llength $loads] == 0} {
        set head [odb::dbNet_create $stitch_block "scan_head_$i"]
        set buffer [odb::dbInst_create $stitch_block $stitch_port_buffer "scan_in_buffer_$i"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $head
        stitch_place_at_pin $buffer $bterm
    } else {
        error "scan_stitch: scan_in\[$i\] already drives [llength $loads] pins"
    }

    set previous $head
    foreach inst $chain {
        set si [$inst findITerm SI]
        set tie [$si getNet]
        $si disconnect
        stitch_drop_tie $tie
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $stitch_block "scan_tail_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Tail: the scan_out port, or the input of its port buffer
    set bterm [$stitch_block findBTerm "scan_out\[$i\]"]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [stitch_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set tie [$input getNet]
        $input disconnect
        stitch_drop_tie $tie
        $input connect $previous
    } else {
        # A tied output got no port buffer, so the tail gets one here
        $bterm disconnect
        stitch_drop_tie $net
        set port_net [$stitch_block findNet "scan_out\[$i\]"]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $stitch_block "scan_out\[$i\]"]
        }
        $bterm connect $port_net
        set buffer [odb::dbInst_create $stitch_block $stitch_port_buffer "scan_out_buffer_$i"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        stitch_place_at_pin $buffer $bterm
    }
    puts "scan_stitch: chain $i, [llength $chain] flops"
}
