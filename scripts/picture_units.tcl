#===============================================================================
# picture_units.tcl: layout picture coloured by top-level unit
#===============================================================================

set db_file $::env(DB)
set image   $::env(IMAGE)
set width   1200

source [file join [file dirname [info script]] picture_mvg.tcl]

if {![file exists $db_file]} {
    puts "picture_units: missing database $db_file"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "picture_units: no block in $db_file"
    exit 1
}
set top [$block getName]

#-------------------------------------------------------------------------------
# Colours and pin groups
#-------------------------------------------------------------------------------
# Unit colours in data-flow order
set unit_colours {
    u_depth            #4e8fe0
    u_filter           #5cb85c
    u_ray              #f0932b
    u_ahb              #e8d13c
    u_regs             #b57fd6
    u_reset_core       #ff4d4d
    u_reset_ahb        #ff9ec4
    u_sync_core_reset  #3fd6c8
}
set spare_colours  {#c49a6c #9fd84a #7fb0ff #ff7f50}
set top_colour     #ffffff
set other_colour   #4a4a4a
set ground_colour  #141414
set macro_fill     #262626
set die_colour     #9a9a9a
set text_colour    #e8e8e8

# Pin groups, others by bus name
set pin_groups {s_axis_* pt_* h* scan_*}

#-------------------------------------------------------------------------------
# Seeds by name
#-------------------------------------------------------------------------------
# Units from register names
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isSequential] || [$master isBlock]) && [regexp {^([^.]+)\.} [$inst getName] -> prefix]} {
        if {$prefix ni $units} {
            lappend units $prefix
        }
    }
}

# Unit order and colours
set ordered {}
foreach {name colour} $unit_colours {
    if {$name in $units} {
        lappend ordered $name
        set colour_of($name) $colour
    }
}

# Colours of new units
set spare 0
foreach name [lsort $units] {
    if {$name ni $ordered} {
        lappend ordered $name
        set colour_of($name) [lindex $spare_colours [expr {$spare % [llength $spare_colours]}]]
        incr spare
    }
}

# Classes and labels
set units $ordered
set classes [concat $units [list $top]]
set colour_of($top) $top_colour
foreach class $units {
    set label_of($class) $class
}
set label_of($top) "$top (top level)"

# Cell classes
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    set type   [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[regexp {^([^.]+)\.} $name -> prefix]} {
            set unit($inst) $prefix
        }
    } elseif {$type ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set excluded($inst) physical
    } elseif {[regexp {^([^.]+)\.} $name -> prefix] && $prefix in $units} {
        set unit($inst) $prefix
    } elseif {[$master isSequential]} {
        set unit($inst) $top
    } else {
        set candidate($inst) 1
    }
}

#-------------------------------------------------------------------------------
# Clock tree, port buffers and scan enable tree
#-------------------------------------------------------------------------------
proc is_repeater {inst} {
    global candidate excluded
    return [expr {[info exists candidate($inst)] && ![info exists excluded($inst)]
                  && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

# Clock and scan enable nets
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    if {$type eq "CLOCK"} {
        set clock_net($net) 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
            set clock_net($net) 1
        } elseif {[$mterm getName] eq "SE"} {
            set scan_net($net) 1
        }
    }
}

# Clock tree
foreach inst [array names candidate] {
    foreach iterm [$inst getITerms] {
        if {[info exists clock_net([$iterm getNet])]} {
            set excluded($inst) "clock tree"
            break
        }
    }
}

# Port buffers are the repeaters on the port net and on the point-to-point
# nets behind them, so hold buffers in front of an input buffer count too.
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} {
                continue
            }
            set excluded($inst) "port buffer"
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] ni {POWER GROUND}
                    && [llength [$other_net getITerms]] == 2 && [llength [$other_net getBTerms]] == 0} {
                    lappend next $other_net
                }
            }
        }
    }
    set nets $next
}

# Scan enable tree
set nets [array names scan_net]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        set excluded($inst) "scan enable tree"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
            }
        }
    }
    set nets $next
}

# Candidates left
foreach inst [array names excluded] {
    unset -nocomplain candidate($inst)
}

#-------------------------------------------------------------------------------
# Signal links
#-------------------------------------------------------------------------------
# Scan enable pins are left out, so that a gate in the scan_en path is not
# taken for logic of the unit with the most registers.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [info exists clock_net($net)]} {
        continue
    }
    set drivers {}
    set sinks   {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SE"} {
            lappend sinks [$iterm getInst]
        }
    }
    foreach driver $drivers {
        foreach sink $sinks {
            lappend fanout($driver) $sink
            lappend fanin($sink) $driver
        }
    }
}

#-------------------------------------------------------------------------------
# Assignment by connectivity
#-------------------------------------------------------------------------------
# One level at a time, so a cell takes the majority unit of its nearest
# assigned neighbours whatever the order of the database.
proc propagate {links_name} {
    global unit candidate classes
    upvar $links_name links
    set frontier [array names unit]
    set assigned 0
    while {[llength $frontier] > 0} {
        array unset votes
        foreach inst $frontier {
            if {![info exists links($inst)]} {
                continue
            }
            foreach next $links($inst) {
                if {[info exists candidate($next)] && ![info exists unit($next)]} {
                    dict incr votes($next) $unit($inst)
                }
            }
        }
        set frontier [array names votes]
        foreach inst $frontier {
            set best ""
            foreach class $classes {
                if {[dict exists $votes($inst) $class]
                    && ($best eq "" || [dict get $votes($inst) $class] > [dict get $votes($inst) $best])} {
                    set best $class
                }
            }
            set unit($inst) $best
            incr assigned
        }
    }
    return $assigned
}

set by_sinks   [propagate fanout]
set by_drivers [propagate fanin]

# Unreached cells
foreach inst [array names candidate] {
    if {![info exists unit($inst)]} {
        set excluded($inst) unreached
    }
}

#-------------------------------------------------------------------------------
# Counts
#-------------------------------------------------------------------------------
foreach class [concat $classes [list other]] {
    set count($class) 0
}
set reasons {physical "clock tree" "port buffer" "scan enable tree" unreached}
foreach reason $reasons {
    set count(other:$reason) 0
}
foreach inst [array names unit] {
    if {![[$inst getMaster] isBlock]} {
        incr count($unit($inst))
    }
}
foreach inst [array names excluded] {
    incr count(other)
    incr count(other:$excluded($inst))
}

# Class table
set in_units 0
foreach name $units {
    incr in_units $count($name)
}
puts [format "%-22s %7s" class cells]
foreach class $classes {
    puts [format "%-22s %7d" $label_of($class) $count($class)]
}
puts [format "%-22s %7d" other/physical $count(other)]
foreach reason $reasons {
    puts [format "  %-20s %7d" $reason $count(other:$reason)]
}
puts [format "%-22s %7d" macros [llength $macros]]
puts [format "%-22s %7d (by sinks %d, by drivers %d)" "by connectivity" \
    [expr {$by_sinks + $by_drivers}] $by_sinks $by_drivers]

if {$in_units == 0} {
    puts "picture_units: FAIL, no cell assigned to a unit in $db_file"
    exit 1
}

#-------------------------------------------------------------------------------
# Pins by edge
#-------------------------------------------------------------------------------
# Die area
set die    [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
if {$die_x1 <= $die_x0 || $die_y1 <= $die_y0} {
    puts "picture_units: FAIL, no die area in $db_file"
    exit 1
}

# Pins and groups
foreach edge {N S W E} {
    set pins($edge) {}
}
set unplaced_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        incr unplaced_pins
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [list N [expr {$die_y1 - $y}] S [expr {$y - $die_y0}] W [expr {$x - $die_x0}] E [expr {$die_x1 - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    set name [regsub {\[[0-9]+\]$} [string map {\\ ""} [$bterm getName]] ""]
    set group $name
    foreach pattern $pin_groups {
        if {[string match $pattern $name]} {
            set group $pattern
            break
        }
    }
    set along [expr {$edge in {N S} ? $x - $die_x0 : $die_y1 - $y}]
    set direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    lappend pins($edge) [list $along $group $direction]
}
if {$unplaced_pins > 0} {
    puts "picture_units: $unplaced_pins signal pins without a shape, left out of the picture"
}

# A run of one group's pins along an edge ends at a pin of another group or
# at a gap of more than 40 pixels. Labels that would overlap move out a tier.
proc label_runs {edge_pins scale} {
    set runs {}
    set run  {}
    foreach pin [lsort -real -index 0 $edge_pins] {
        lassign $pin along group direction
        set along [expr {$along * $scale}]
        if {[llength $run] > 0 && [lindex $run 0] eq $group && $along - [lindex $run 2] <= 40} {
            lset run 2 $along
            if {$direction ni [lindex $run 3]} {
                lset run 3 [lsort [concat [lindex $run 3] $direction]]
            }
        } else {
            if {[llength $run] > 0} {
                lappend runs $run
            }
            set run [list $group $along $along [list $direction]]
        }
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }

    set placed {}
    set ends   {}
    foreach run $runs {
        lassign $run group start end directions
        set label  "$group ([join $directions /])"
        set centre [expr {($start + $end) / 2.0}]
        set half   [expr {3.9 * [string length $label] + 4}]
        set level  0
        while {$level < [llength $ends] && [lindex $ends $level] > $centre - $half} {
            incr level
        }
        if {$level == [llength $ends]} {
            lappend ends 0
        }
        lset ends $level [expr {$centre + $half}]
        lappend placed [list $label $start $end $centre $level]
    }
    return [list [llength $ends] $placed]
}

#-------------------------------------------------------------------------------
# Canvas
#-------------------------------------------------------------------------------
# The side margins hold the pin labels, whose tiers depend on the scale, so
# the scale is settled in two rounds.
set tier   15
set margin [dict create N 40 S 40 W 40 E 40]
for {set round 0} {$round < 2} {incr round} {
    set scale [expr {double($width - [dict get $margin W] - [dict get $margin E]) / ($die_x1 - $die_x0)}]
    foreach edge {N S W E} {
        set tiers [lindex [label_runs $pins($edge) $scale] 0]
        dict set margin $edge [expr {max([dict get $margin $edge], 36 + $tier * $tiers)}]
    }
}
set scale [expr {double($width - [dict get $margin W] - [dict get $margin E]) / ($die_x1 - $die_x0)}]
set left  [dict get $margin W]
set head  [expr {30 + [dict get $margin N]}]
set die_w [expr {($die_x1 - $die_x0) * $scale}]
set die_h [expr {($die_y1 - $die_y0) * $scale}]
set foot  [expr {$head + $die_h + [dict get $margin S]}]

# Legend entries
set legend {}
foreach class $classes {
    if {$count($class) > 0} {
        lappend legend [list $label_of($class) $colour_of($class) $count($class)]
    }
}
lappend legend [list other/physical $other_colour $count(other)]
if {[llength $macros] > 0} {
    lappend legend [list "SRAM macro, unit outline" macro [llength $macros]]
}
set legend_columns [expr {max(1, int(($width - 2 * $left) / 230))}]
set legend_rows    [expr {([llength $legend] + $legend_columns - 1) / $legend_columns}]
set height         [expr {int($foot + 22 * $legend_rows + 10)}]

# Background
set mvg {}
lappend mvg "viewbox 0 0 $width $height" "stroke none" "fill $ground_colour" "rectangle 0,0 $width,$height"
lappend mvg "font DejaVu-Sans"

#-------------------------------------------------------------------------------
# Standard cells
#-------------------------------------------------------------------------------
# Classes of fewer than 100 cells are drawn as 5 pixel squares on top, since
# at this scale a lone register is less than a pixel tall.
foreach inst [array names excluded] {
    lappend cells_of(other) $inst
}
foreach inst [array names unit] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells_of($unit($inst)) $inst
    }
}
set colour_of(other) $other_colour
# Drawing order
set sizes {}
foreach class $classes {
    lappend sizes $class $count($class)
}
set order [dict keys [lsort -stride 2 -index 1 -integer -decreasing $sizes]]

set drawn    0
set unplaced 0
foreach class [concat other $order] {
    if {![info exists cells_of($class)]} {
        continue
    }
    set small [expr {$class ne "other" && $count($class) < 100}]
    if {$small} {
        lappend mvg "stroke $ground_colour" "stroke-width 1"
    }
    lappend mvg "fill $colour_of($class)"
    foreach inst $cells_of($class) {
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        incr drawn
        set box [$inst getBBox]
        if {$small} {
            set x [px [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [py [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend mvg "rectangle [expr {$x - 2.5}],[expr {$y - 2.5}] [expr {$x + 2.5}],[expr {$y + 2.5}]"
        } else {
            lappend mvg "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
        }
    }
    if {$small} {
        lappend mvg "stroke none"
    }
}
if {$drawn == 0} {
    puts "picture_units: FAIL, no placed cell in $db_file"
    exit 1
}
if {$unplaced > 0} {
    puts "picture_units: $unplaced cells not placed, left out of the picture"
}

# Die outline
lappend mvg "fill none" "stroke $die_colour" "stroke-width 1"
lappend mvg "rectangle [px $die_x0],[py $die_y1] [px $die_x1],[py $die_y0]"

#-------------------------------------------------------------------------------
# Macros
#-------------------------------------------------------------------------------
foreach inst $macros {
    set box [$inst getBBox]
    set x0  [px [$box xMin]]
    set y0  [py [$box yMax]]
    set x1  [px [$box xMax]]
    set y1  [py [$box yMin]]
    set outline [expr {[info exists unit($inst)] ? $colour_of($unit($inst)) : $text_colour}]
    lappend mvg "fill $macro_fill" "stroke $outline" "stroke-width 2"
    lappend mvg "rectangle [expr {$x0 + 1}],[expr {$y0 + 1}] [expr {$x1 - 1}],[expr {$y1 - 1}]" "stroke none"

    # Label, one line per level
    set lines [split [string map {\\ ""} [$inst getName]] .]
    set longest 0
    foreach line $lines {
        set longest [expr {max($longest, [string length $line])}]
    }
    set size [expr {min(12, int(($x1 - $x0 - 6) / (0.62 * $longest)), int(($y1 - $y0 - 4) / (1.25 * [llength $lines])))}]
    if {$size < 6} {
        puts "picture_units: no room for the label of [$inst getName]"
        continue
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2 - 1.25 * $size * ([llength $lines] - 1) / 2 + 0.4 * $size}]
    foreach line $lines {
        lappend mvg [mvg_text $x [format %.1f $y] $size middle $text_colour $line]
        set y [expr {$y + 1.25 * $size}]
    }
}

#-------------------------------------------------------------------------------
# Pin marks and labels
#-------------------------------------------------------------------------------
set right  [expr {$left + $die_w}]
set bottom [expr {$head + $die_h}]
set labels {}
lappend mvg "stroke none" "fill $text_colour"
foreach edge {N S W E} {
    # Pin marks
    foreach pin $pins($edge) {
        set a [expr {($edge in {N S} ? $left : $head) + [lindex $pin 0] * $scale}]
        switch $edge {
            N { lappend mvg "rectangle [expr {$a - 1}],[expr {$head - 6}] [expr {$a + 1}],$head" }
            S { lappend mvg "rectangle [expr {$a - 1}],$bottom [expr {$a + 1}],[expr {$bottom + 6}]" }
            W { lappend mvg "rectangle [expr {$left - 6}],[expr {$a - 1}] $left,[expr {$a + 1}]" }
            E { lappend mvg "rectangle $right,[expr {$a - 1}] [expr {$right + 6}],[expr {$a + 1}]" }
        }
    }

    # Brackets and labels
    foreach run [lindex [label_runs $pins($edge) $scale] 1] {
        lassign $run label start end centre level
        set origin [expr {$edge in {N S} ? $left : $head}]
        set s      [expr {$origin + $start - 1}]
        set e      [expr {$origin + $end + 1}]
        set c      [expr {$origin + $centre}]
        set offset [expr {21 + $level * $tier}]
        set half   [expr {3.9 * [string length $label] + 2}]
        switch $edge {
            N {
                set base [expr {$head - 10}]
                set y    [expr {$head - $offset}]
                lappend mvg "rectangle $s,[expr {$base - 1}] $e,$base"
                lappend mvg "rectangle [expr {$c - 0.5}],[expr {$y + 2}] [expr {$c + 0.5}],$base"
                set box  "[expr {$c - $half}],[expr {$y - 11}] [expr {$c + $half}],[expr {$y + 3}]"
                set text [mvg_text $c $y 12 middle $text_colour $label]
            }
            S {
                set base [expr {$bottom + 10}]
                set y    [expr {$bottom + $offset + 9}]
                lappend mvg "rectangle $s,$base $e,[expr {$base + 1}]"
                lappend mvg "rectangle [expr {$c - 0.5}],$base [expr {$c + 0.5}],[expr {$y - 11}]"
                set box  "[expr {$c - $half}],[expr {$y - 11}] [expr {$c + $half}],[expr {$y + 3}]"
                set text [mvg_text $c $y 12 middle $text_colour $label]
            }
            W {
                set base [expr {$left - 10}]
                set x    [expr {$left - $offset}]
                lappend mvg "rectangle [expr {$base - 1}],$s $base,$e"
                lappend mvg "rectangle [expr {$x + 2}],[expr {$c - 0.5}] $base,[expr {$c + 0.5}]"
                set box  "[expr {$x - 11}],[expr {$c - $half}] [expr {$x + 3}],[expr {$c + $half}]"
                set text [mvg_text $x $c 12 middle $text_colour $label -90]
            }
            E {
                set base [expr {$right + 10}]
                set x    [expr {$right + $offset}]
                lappend mvg "rectangle $base,$s [expr {$base + 1}],$e"
                lappend mvg "rectangle $base,[expr {$c - 0.5}] [expr {$x - 2}],[expr {$c + 0.5}]"
                set box  "[expr {$x - 3}],[expr {$c - $half}] [expr {$x + 11}],[expr {$c + $half}]"
                set text [mvg_text $x $c 12 middle $text_colour $label 90]
            }
        }
        lappend labels "fill $ground_colour" "rectangle $box" $text
    }
}
lappend mvg {*}$labels

#-------------------------------------------------------------------------------
# Title and legend
#-------------------------------------------------------------------------------
lappend mvg [mvg_text $left 20 15 start $text_colour "$top: standard cells by top-level unit, [file tail $db_file]"]

# Legend
set index 0
foreach entry $legend {
    lassign $entry name colour cells
    set x [expr {$left + ($index % $legend_columns) * 230}]
    set y [expr {int($foot + 22 * ($index / $legend_columns))}]
    if {$colour eq "macro"} {
        lappend mvg "fill $macro_fill" "stroke $text_colour" "stroke-width 2"
        lappend mvg "rectangle [expr {$x + 1}],[expr {$y + 1}] [expr {$x + 13}],[expr {$y + 13}]" "stroke none"
    } else {
        lappend mvg "fill $colour" "rectangle $x,$y [expr {$x + 14}],[expr {$y + 14}]"
    }
    lappend mvg [mvg_text [expr {$x + 20}] [expr {$y + 12}] 12 start $text_colour "$name  $cells"]
    incr index
}

#-------------------------------------------------------------------------------
# Image
#-------------------------------------------------------------------------------
file mkdir [file dirname $image]
file delete -force $image
exec -ignorestderr convert mvg:- -depth 8 $image << [join $mvg \n]
if {![file exists $image]} {
    puts "picture_units: FAIL, no image written to $image"
    exit 1
}
puts "picture_units: wrote $image, ${width}x$height, $in_units cells in [llength $units] units"
