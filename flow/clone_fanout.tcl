#===============================================================================
# clone_fanout.tcl: flop clones from placed timing
#===============================================================================
# A flop that drives more than the fanout limit gets clones. Its loads are
# traced through buffers and inverters to the logic behind them, with their
# polarity, because synthesis maps a flop with a Q output to DFFHQN and an
# inverter and leaves buffer trees. The leaves are split by recursive bisection
# of their placed locations into groups within the limit. The group with the
# worst setup slack at placement stays on the original flop, which timing
# driven placement put near its critical loads. Every other group moves to a
# clone placed at the group's centroid weighted by criticality, with an
# inverter where the group needs the other polarity. Repeaters left without
# loads are removed. Clones copy every input connection of the original, so
# scan stitching treats them as any other flop.

set clone_limit  32
set clone_block  [ord::get_db_block]
set clone_report [file join $::env(REPORTS_DIR) clones.txt]
set clone_inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
if {$clone_inverter eq "NULL"} {
    error "clone_fanout: no INVx2_ASAP7_75t_L master"
}

proc clone_is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clone_is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

proc clone_loads {net} {
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ni {SI SE}} {
            lappend loads $load
        }
    }
    return $loads
}

proc clone_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# Leaves behind a net, through repeaters: {iterm inverted 1}
proc clone_leaves {net inverted repeaters_name} {
    upvar $repeaters_name repeaters
    set leaves {}
    foreach load [clone_loads $net] {
        set inst [$load getInst]
        set out  [clone_output $inst]
        if {[clone_is_repeater $inst] && $out ne "NULL"} {
            lappend repeaters $inst
            set flip [expr {[clone_is_inverter $inst] ? !$inverted : $inverted}]
            set leaves [concat $leaves [clone_leaves [$out getNet] $flip repeaters]]
        } else {
            lappend leaves [list $load $inverted 1]
        }
    }
    return $leaves
}

# Leaves: {iterm inverted weight slack}; bisection by location within the limit
proc clone_groups {leaves limit} {
    set total 0
    foreach leaf $leaves {
        incr total [lindex $leaf 2]
    }
    if {$total <= $limit || [llength $leaves] < 2} {
        return [list $leaves]
    }
    set xs {}
    set ys {}
    foreach leaf $leaves {
        lassign [[[lindex $leaf 0] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set keyed {}
    foreach leaf $leaves {
        lappend keyed [list [lindex [[[lindex $leaf 0] getInst] getLocation] $axis] $leaf]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set lower {}
    set upper {}
    set running 0
    foreach item $keyed {
        set leaf [lindex $item 1]
        if {$running < $total / 2 || [llength $lower] == 0} {
            lappend lower $leaf
            incr running [lindex $leaf 2]
        } else {
            lappend upper $leaf
        }
    }
    if {[llength $upper] == 0} {
        set upper [list [lindex $lower end]]
        set lower [lrange $lower 0 end-1]
    }
    return [concat [clone_groups $lower $limit] [clone_groups $upper $limit]]
}

# Setup slack at a leaf pin, in ps
proc clone_slack {iterm} {
    set inst [sta::find_instance [[$iterm getInst] getName]]
    set name [[$iterm getMTerm] getName]
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $name} {
            set slack [get_property $pin slack_max]
            return [expr {$slack eq "INF" ? 1e6 : $slack}]
        }
    }
    error "clone_fanout: no timing pin for [[$iterm getInst] getName]/$name"
}

proc clone_worst {group} {
    set worst 1e6
    foreach leaf $group {
        set worst [expr {min($worst, [lindex $leaf 3])}]
    }
    return $worst
}

# A sink with less than 100 ps of slack weighs up to four times more
proc clone_centroid {group} {
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach leaf $group {
        lassign [[[lindex $leaf 0] getInst] getLocation] x y
        set weight [expr {1.0 + 3.0 * min(1.0, max(0.0, (100.0 - [lindex $leaf 3]) / 100.0))}]
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_w [expr {$sum_w + $weight}]
    }
    return [list [expr {int($sum_x / $sum_w)}] [expr {int($sum_y / $sum_w)}]]
}

#-------------------------------------------------------------------------------
# Candidates
#-------------------------------------------------------------------------------
set clone_jobs {}
foreach inst [$clone_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set out [clone_output $inst]
    if {$out eq "NULL" || [[$out getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    set repeaters {}
    set leaves [clone_leaves [$out getNet] 0 repeaters]
    set total  [llength $leaves]
    if {$total > $clone_limit} {
        set timed {}
        foreach leaf $leaves {
            lappend timed [concat $leaf [clone_slack [lindex $leaf 0]]]
        }
        lappend clone_jobs [list $inst $out $timed $repeaters $total]
    }
}

#-------------------------------------------------------------------------------
# Clones
#-------------------------------------------------------------------------------
set clone_lines {}
set clone_count 0
foreach job $clone_jobs {
    lassign $job inst out leaves repeaters total
    set groups {}
    foreach group [clone_groups $leaves $clone_limit] {
        lappend groups [list [clone_worst $group] $group]
    }
    set groups [lsort -real -index 0 $groups]
    set slacks [list [format %.1f [lindex $groups 0 0]]]
    set index 0
    foreach entry [lrange $groups 1 end] {
        set group [lindex $entry 1]
        lappend slacks [format %.1f [lindex $entry 0]]
        incr index
        lassign [clone_centroid $group] x y

        # Flop clone with the same inputs
        set name  "[$inst getName]_clone$index"
        set clone [odb::dbInst_create $clone_block [$inst getMaster] $name]
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && ![$pin isOutputSignal]} {
                [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            }
        }
        set clone_net [odb::dbNet_create $clone_block "${name}_q"]
        [$clone findITerm [[$out getMTerm] getName]] connect $clone_net
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clone_count

        # Inverter for the loads of the other polarity
        set inverted_net "NULL"
        foreach leaf $group {
            if {[lindex $leaf 1] && $inverted_net eq "NULL"} {
                set inverter [odb::dbInst_create $clone_block $clone_inverter "${name}_inv"]
                set inverted_net [odb::dbNet_create $clone_block "${name}_qb"]
                [$inverter findITerm A] connect $clone_net
                [$inverter findITerm Y] connect $inverted_net
                $inverter setLocation $x $y
                $inverter setPlacementStatus PLACED
            }
        }

        foreach leaf $group {
            set load [lindex $leaf 0]
            $load disconnect
            $load connect [expr {[lindex $leaf 1] ? $inverted_net : $clone_net}]
        }
    }

    # Repeaters left without loads, from the leaves back to the flop
    foreach repeater [lreverse $repeaters] {
        set repeater_out [clone_output $repeater]
        if {$repeater_out ne "NULL" && [llength [clone_loads [$repeater_out getNet]]] == 0} {
            set dead_net [$repeater_out getNet]
            odb::dbInst_destroy $repeater
            if {[llength [$dead_net getITerms]] == 0 && [llength [$dead_net getBTerms]] == 0} {
                odb::dbNet_destroy $dead_net
            }
        }
    }
    lappend clone_lines [format "%-6d %-3d %-40s %s" $total [llength $groups] [join $slacks ,] [$inst getName]]
}

set clone_file [open $clone_report w]
puts $clone_file [format "%-6s %-3s %-40s %s" sinks n "worst slack ps, original first" flop]
puts $clone_file [join $clone_lines "\n"]
close $clone_file
puts "clone_fanout: [llength $clone_jobs] flops over $clone_limit sinks, $clone_count clones, listed in $clone_report"
