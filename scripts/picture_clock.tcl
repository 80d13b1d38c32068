#===============================================================================
# picture_clock.tcl: clk and hclk clock trees over the floorplan
#===============================================================================

set db_file $::env(DB)
set image   $::env(IMAGE)
set width   1200

source [file join [file dirname [info script]] picture_mvg.tcl]

proc fail {message} {
    puts "picture_clock: FAIL, $message"
    exit 1
}

if {![file exists $db_file]} {
    fail "missing database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $db_file"
}
set top [$block getName]

#-------------------------------------------------------------------------------
# Colours
#-------------------------------------------------------------------------------
# Root net, then one colour a level from trunk to leaves
set root_colour   #ffffff
set level_colours {#3060ff #30a0ff #30d8e0 #30d890 #70d040 #c0e040 #f8e040 #f8b030 #f87830 #f04040}
set hclk_colour   #ff50ff
set gate_colour   #ffffff
set sink_colour   #b4b4b4
set ground_colour #141414
set core_colour   #1b1b1b
set macro_fill    #262626
set macro_outline #707070
set die_colour    #9a9a9a
set text_colour   #e8e8e8

#-------------------------------------------------------------------------------
# Clock trees from the ports
#-------------------------------------------------------------------------------
# A load is a sink only on its clock pin; any other pin or cell type on a
# clock net stops the script, since the tree would be drawn wrong.
proc load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name   [$master getName]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {$clock_pin && ([$master isBlock] || [regexp {^(SDF|DFF)} $name])} {
        return sink
    }
    if {$clock_pin && [regexp {^ICG} $name]} {
        return gate
    }
    if {[regexp {^(BUF|HB)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    return unknown
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set clocks {clk hclk}
set cells {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        fail "no clock port $clock in $db_file"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        fail "clock port $clock drives nothing in $db_file"
    }
    set port_of($clock) $bterm
    set nets_of($clock)  {}
    set sinks_of($clock) 0

    set frontier [list $net]
    set depth 0
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {[info exists depth_of($net)]} {
                fail "clock net [$net getName] reached twice"
            }
            set depth_of($net) $depth
            set clock_of($net) $clock
            set loads($net) {}
            lappend nets_of($clock) $net
            foreach other [$net getBTerms] {
                if {$other ne $port_of($clock)} {
                    fail "clock net [$net getName] reaches port [$other getName]"
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [load_kind $iterm]
                if {$kind eq "unknown"} {
                    fail "[$inst getName] ([[$inst getMaster] getName]/[[$iterm getMTerm] getName]) on clock net [$net getName] is of a type not known"
                }
                lappend loads($net) [list $kind $iterm]
                if {$kind eq "sink"} {
                    incr sinks_of($clock)
                    continue
                }
                set kind_of($inst)  $kind
                set level_of($inst) [expr {$depth + 1}]
                lappend cells_at($clock,$level_of($inst)) $inst
                set out_of($inst)   [output_net $inst]
                lappend cells $inst
                if {$out_of($inst) ne "NULL"} {
                    set driver_of($out_of($inst)) $inst
                    lappend next $out_of($inst)
                }
            }
        }
        set frontier $next
        incr depth
    }

    # Dummy loads on the last nets make one level more
    set levels($clock) [expr {[info exists cells_at($clock,$depth)] ? $depth : $depth - 1}]
    if {$sinks_of($clock) == 0} {
        fail "no sinks on clock $clock in $db_file"
    }
}

# Sinks below each cell, leaves first
foreach clock $clocks {
    for {set level $levels($clock)} {$level >= 1} {incr level -1} {
        if {![info exists cells_at($clock,$level)]} {
            continue
        }
        foreach inst $cells_at($clock,$level) {
            set below($inst) 0
            if {$out_of($inst) eq "NULL"} {
                continue
            }
            foreach load $loads($out_of($inst)) {
                lassign $load kind iterm
                incr below($inst) [expr {$kind eq "sink" ? 1 : $below([$iterm getInst])}]
            }
        }
    }
}

#-------------------------------------------------------------------------------
# Summary
#-------------------------------------------------------------------------------
proc short_master {name} {
    return [regsub {_ASAP7_75t} $name ""]
}

# Short gate name: the last two levels of the instance path without the
# u_ and g_ prefixes and the gate words.
proc short_gate {inst} {
    set parts {}
    foreach part [split [string map {\\ ""} [regsub {\.u_icg$} [$inst getName] ""]] .] {
        set part [regsub {^[ug]_} $part ""]
        set part [regsub {^gate_|_?gate$} $part ""]
        if {$part eq "" || [regexp {^(.*)\[} [lindex $parts end] -> base] && $base eq $part} {
            continue
        }
        lappend parts $part
    }
    return [join [lrange $parts end-1 end] .]
}


# Levels and masters
set net_count 0
foreach clock $clocks {
    incr net_count [llength $nets_of($clock)]
    foreach net $nets_of($clock) {
        dict incr nets_at($clock) $depth_of($net)
    }
    puts "$clock: [llength $nets_of($clock)] nets, $sinks_of($clock) sinks, $levels($clock) levels below the port"
    puts [format "  %-5s %5s %5s  %s" level nets cells masters]
    for {set level 0} {$level <= $levels($clock)} {incr level} {
        set masters {}
        set dummies 0
        if {[info exists cells_at($clock,$level)]} {
            foreach inst $cells_at($clock,$level) {
                dict incr masters [short_master [[$inst getMaster] getName]]
                if {$out_of($inst) eq "NULL"} {
                    incr dummies
                }
            }
        }
        set cell_count($clock,$level) [expr {[dict size $masters] ? [tcl::mathop::+ {*}[dict values $masters]] : 0}]
        set nets_in($clock,$level) [expr {[dict exists $nets_at($clock) $level] ? [dict get $nets_at($clock) $level] : 0}]
        set text {}
        set others 0
        foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
            if {[llength $text] < 6} {
                lappend text "$master $number"
            } else {
                incr others $number
            }
        }
        if {$others > 0} {
            lappend text "[expr {[dict size $masters] - 6}] other masters $others"
        }
        if {$level == 0} {
            set text [list "port $clock"]
        } elseif {$dummies > 0} {
            lappend text "dummy loads $dummies"
        }
        puts [format "  %-5d %5d %5d  %s" $level $nets_in($clock,$level) $cell_count($clock,$level) [join $text ", "]]
    }
}

# Clock gates
set gates {}
foreach inst $cells {
    if {$kind_of($inst) eq "gate"} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
puts "clock gates: [llength $gates]"
puts [format "  %-24s %5s %6s  %s" gate level sinks instance]
foreach inst $gates {
    puts [format "  %-24s %5d %6d  %s" [short_gate $inst] $level_of($inst) $below($inst) [string map {\\ ""} [$inst getName]]]
}
puts "clock nets: $net_count"

#-------------------------------------------------------------------------------
# Canvas
#-------------------------------------------------------------------------------
set die    [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
if {$die_x1 <= $die_x0 || $die_y1 <= $die_y0} {
    fail "no die area in $db_file"
}
set margin 50
set scale  [expr {double($width - 2 * $margin) / ($die_x1 - $die_x0)}]
set left   $margin
set head   [expr {30 + $margin}]
set foot   [expr {$head + ($die_y1 - $die_y0) * $scale + $margin}]

proc point {xy} {
    return "[px [lindex $xy 0]],[py [lindex $xy 1]]"
}

# Colour of a net by the level of its driver
proc blend {first second fraction} {
    set colour #
    foreach shift {16 8 0} {
        set a [expr {([scan [string range $first 1 end] %x] >> $shift) & 255}]
        set b [expr {([scan [string range $second 1 end] %x] >> $shift) & 255}]
        append colour [format %02x [expr {round($a + ($b - $a) * $fraction)}]]
    }
    return $colour
}

proc level_colour {clock level} {
    global root_colour level_colours hclk_colour levels
    if {$clock ne "clk"} {
        return $hclk_colour
    }
    if {$level == 0} {
        return $root_colour
    }
    set position [expr {($level - 1) * ([llength $level_colours] - 1.0) / max(1, $levels(clk) - 1)}]
    set index    [expr {min(int($position), [llength $level_colours] - 2)}]
    return [blend [lindex $level_colours $index] [lindex $level_colours [expr {$index + 1}]] [expr {$position - $index}]]
}

# Points of drivers and loads; a macro sink sits at its clock pin
proc load_point {kind iterm} {
    set inst [$iterm getInst]
    if {$kind eq "sink" && [[$inst getMaster] isBlock]} {
        return [centre [$iterm getBBox]]
    }
    return [centre [$inst getBBox]]
}

proc drive {inst} {
    if {[regexp {x(\d+)(?:p(\d+))?} [[$inst getMaster] getName] -> whole fraction]} {
        return [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
    }
    return 1
}

set mvg {}

#-------------------------------------------------------------------------------
# Floorplan
#-------------------------------------------------------------------------------
set core [$block getCoreArea]
lappend mvg "fill $core_colour" "stroke #3a3a3a" "stroke-width 1"
lappend mvg "rectangle [px [$core xMin]],[py [$core yMax]] [px [$core xMax]],[py [$core yMin]]"
lappend mvg "fill none" "stroke $die_colour"
lappend mvg "rectangle [px $die_x0],[py $die_y1] [px $die_x1],[py $die_y0]"

# Macros, labelled by their instance level above u_macro
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    lappend mvg "fill $macro_fill" "stroke $macro_outline" "stroke-width 1.5"
    lappend mvg "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]" "stroke none"
    set label [regsub {^u_} [lindex [split [regsub {\.u_macro$} [$inst getName] ""] .] end] ""]
    lappend mvg [mvg_text [expr {[px [$box xMin]] + 4}] [expr {[py [$box yMax]] + 13}] 11 start $macro_outline $label]
}

#-------------------------------------------------------------------------------
# Clock nets as stars
#-------------------------------------------------------------------------------
# Lines to sinks go first and faint, then the lines between tree cells from
# the leaves up, so that the trunk stays on top of the register mass.
set nets {}
foreach clock $clocks {
    set nets [concat $nets $nets_of($clock)]
}
set nets [lsort -command {apply {{a b} {
    global depth_of
    expr {$depth_of($b) - $depth_of($a)}
}}} $nets]

foreach pass {sink cell} {
    foreach net $nets {
        if {$depth_of($net) == 0} {
            set from [centre [$port_of($clock_of($net)) getBBox]]
        } elseif {[$driver_of($net) isPlaced]} {
            set from [centre [$driver_of($net) getBBox]]
        } else {
            continue
        }
        set lines {}
        foreach load $loads($net) {
            lassign $load kind iterm
            if {($kind eq "sink") == ($pass eq "sink") && [[$iterm getInst] isPlaced]} {
                lappend lines "line [point $from] [point [load_point $kind $iterm]]"
            }
        }
        if {[llength $lines] == 0} {
            continue
        }
        set colour [level_colour $clock_of($net) $depth_of($net)]
        if {$pass eq "sink"} {
            lappend mvg "stroke $colour" "stroke-opacity 0.35" "stroke-width 0.5"
        } else {
            lappend mvg "stroke $colour" "stroke-opacity 0.95" "stroke-width [expr {$depth_of($net) == 0 ? 2 : 1.4}]"
        }
        lappend mvg {*}$lines
    }

    # Sinks between the two passes
    if {$pass eq "sink"} {
        lappend mvg "stroke none" "stroke-opacity 1" "fill $sink_colour" "fill-opacity 0.55"
        foreach net $nets {
            foreach load $loads($net) {
                lassign $load kind iterm
                if {$kind ne "sink" || ![[$iterm getInst] isPlaced]} {
                    continue
                }
                lassign [load_point $kind $iterm] x y
                set x [px $x]
                set y [py $y]
                set half [expr {[[[$iterm getInst] getMaster] isBlock] ? 2.5 : 0.8}]
                lappend mvg "rectangle [expr {$x - $half}],[expr {$y - $half}] [expr {$x + $half}],[expr {$y + $half}]"
            }
        }
        lappend mvg "fill-opacity 1"
    }
}
lappend mvg "stroke-opacity 1"

#-------------------------------------------------------------------------------
# Buffers, inverters and clock gates
#-------------------------------------------------------------------------------
# Dummy loads drive nothing and are drawn as rings
lappend mvg "stroke-width 0.6"
foreach inst $cells {
    if {$kind_of($inst) eq "gate" || ![$inst isPlaced]} {
        continue
    }
    set clock  $clock_of([[$inst findITerm A] getNet])
    set colour [level_colour $clock $level_of($inst)]
    lassign [centre [$inst getBBox]] x y
    set radius [format %.1f [expr {0.8 + 0.45 * sqrt([drive $inst])}]]
    if {$out_of($inst) eq "NULL"} {
        lappend mvg "fill none" "stroke $colour"
    } else {
        lappend mvg "fill $colour" "stroke $ground_colour"
    }
    lappend mvg "circle [px $x],[py $y] [expr {[px $x] + $radius}],[py $y]"
}

# Gate labels take the first free place around the square
set taken {}
lappend mvg "stroke-width 1.5"
set labels {}
foreach inst $gates {
    if {![$inst isPlaced]} {
        continue
    }
    lassign [centre [$inst getBBox]] x y
    set x [px $x]
    set y [py $y]
    lappend mvg "fill [level_colour clk $level_of($inst)]" "stroke $gate_colour"
    lappend mvg "rectangle [expr {$x - 4}],[expr {$y - 4}] [expr {$x + 4}],[expr {$y + 4}]"
    lappend taken [list [expr {$x - 5}] [expr {$y - 5}] [expr {$x + 5}] [expr {$y + 5}]]

    set label  [short_gate $inst]
    set length [expr {6.1 * [string length $label] + 4}]
    foreach {dx dy} {7 -7 7 1 -7 -7 -7 1 7 -17 -7 -17 7 11 -7 11 7 -27 7 21} {
        set x0 [expr {$dx > 0 ? $x + $dx : $x + $dx - $length}]
        set box [list $x0 [expr {$y + $dy}] [expr {$x0 + $length}] [expr {$y + $dy + 13}]]
        set free 1
        foreach other $taken {
            if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2]
                && [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
                set free 0
                break
            }
        }
        if {$free} {
            break
        }
    }
    lappend taken $box
    lassign $box bx0 by0 bx1 by1
    lappend labels "stroke none" "fill $ground_colour" "fill-opacity 0.7" "rectangle $bx0,$by0 $bx1,$by1" "fill-opacity 1"
    lappend labels [mvg_text [expr {$bx0 + 2}] [expr {$by1 - 3}] 10 start $text_colour $label]
}
lappend mvg "stroke none" {*}$labels

#-------------------------------------------------------------------------------
# Clock pins
#-------------------------------------------------------------------------------
foreach clock $clocks {
    lassign [centre [$port_of($clock) getBBox]] x y
    set distance [list N [expr {$die_y1 - $y}] S [expr {$y - $die_y0}] W [expr {$x - $die_x0}] E [expr {$die_x1 - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    set x [px $x]
    set y [py $y]
    set colour [level_colour $clock 0]
    lappend mvg "fill $colour"
    switch $edge {
        N {
            lappend mvg "polygon [expr {$x - 5}],[expr {$y - 12}] [expr {$x + 5}],[expr {$y - 12}] $x,[expr {$y - 2}]"
            lappend mvg [mvg_text $x [expr {$y - 16}] 12 middle $colour $clock]
        }
        S {
            lappend mvg "polygon [expr {$x - 5}],[expr {$y + 12}] [expr {$x + 5}],[expr {$y + 12}] $x,[expr {$y + 2}]"
            lappend mvg [mvg_text $x [expr {$y + 27}] 12 middle $colour $clock]
        }
        W {
            lappend mvg "polygon [expr {$x - 12}],[expr {$y - 5}] [expr {$x - 12}],[expr {$y + 5}] [expr {$x - 2}],$y"
            lappend mvg [mvg_text [expr {$x - 16}] [expr {$y + 4}] 12 end $colour $clock]
        }
        E {
            lappend mvg "polygon [expr {$x + 12}],[expr {$y - 5}] [expr {$x + 12}],[expr {$y + 5}] [expr {$x + 2}],$y"
            lappend mvg [mvg_text [expr {$x + 16}] [expr {$y + 4}] 12 start $colour $clock]
        }
    }
}

#-------------------------------------------------------------------------------
# Title and legend
#-------------------------------------------------------------------------------
set source [file join [file tail [file dirname $db_file]] [file tail $db_file]]
lappend mvg [mvg_text $left 20 15 start $text_colour "$top: clock trees of [join $clocks { and }] by driver depth, $source"]

# Entries: label, swatch, colour
set legend {}
for {set level 0} {$level <= $levels(clk)} {incr level} {
    set text "clk depth $level: $nets_in(clk,$level) nets"
    if {$level == 0} {
        set text "clk depth 0: port net"
    } elseif {$cell_count(clk,$level) > 0} {
        append text ", $cell_count(clk,$level) cells"
    }
    lappend legend [list $text line [level_colour clk $level]]
}
foreach clock [lrange $clocks 1 end] {
    set count 0
    for {set level 1} {$level <= $levels($clock)} {incr level} {
        incr count $cell_count($clock,$level)
    }
    set depths [expr {$levels($clock) > 0 ? "depth 0-$levels($clock)" : "depth 0"}]
    lappend legend [list "$clock, $depths: [llength $nets_of($clock)] nets, $count cells" line [level_colour $clock 0]]
}
set sinks 0
foreach clock $clocks {
    incr sinks $sinks_of($clock)
}
set repeaters 0
set dummies   0
foreach inst $cells {
    if {$kind_of($inst) ne "gate"} {
        incr [expr {$out_of($inst) eq "NULL" ? "dummies" : "repeaters"}]
    }
}
lappend legend [list "clock gate: [llength $gates]" gate [level_colour clk 1]]
if {$repeaters > 0} {
    lappend legend [list "buffer or inverter, by drive: $repeaters" dot [level_colour clk 1]]
}
if {$dummies > 0} {
    lappend legend [list "dummy load: $dummies" ring [level_colour clk 1]]
}
lappend legend [list "sink: $sinks" sink $sink_colour]
lappend legend [list "SRAM macro: $macros" macro $macro_fill]

set columns [expr {max(1, int(($width - 2 * $left) / 275))}]
set index 0
foreach entry $legend {
    lassign $entry text swatch colour
    set x [expr {$left + ($index % $columns) * 275}]
    set y [expr {int($foot + 20 * ($index / $columns))}]
    switch $swatch {
        line  { lappend mvg "stroke $colour" "stroke-width 3" "line $x,[expr {$y + 7}] [expr {$x + 14}],[expr {$y + 7}]" "stroke none" }
        gate  { lappend mvg "fill $colour" "stroke $gate_colour" "stroke-width 1.5" "rectangle [expr {$x + 3}],[expr {$y + 3}] [expr {$x + 11}],[expr {$y + 11}]" "stroke none" }
        dot   { lappend mvg "fill $colour" "circle [expr {$x + 7}],[expr {$y + 7}] [expr {$x + 10}],[expr {$y + 7}]" }
        ring  { lappend mvg "fill none" "stroke $colour" "stroke-width 1" "circle [expr {$x + 7}],[expr {$y + 7}] [expr {$x + 10}],[expr {$y + 7}]" "stroke none" }
        sink  { lappend mvg "fill $colour" "rectangle [expr {$x + 6}],[expr {$y + 6}] [expr {$x + 8}],[expr {$y + 8}]" }
        macro { lappend mvg "fill $colour" "stroke $macro_outline" "stroke-width 1.5" "rectangle [expr {$x + 1}],[expr {$y + 1}] [expr {$x + 13}],[expr {$y + 13}]" "stroke none" }
    }
    lappend mvg [mvg_text [expr {$x + 20}] [expr {$y + 12}] 12 start $text_colour $text]
    incr index
}
set height [expr {int($foot + 20 * (($index + $columns - 1) / $columns) + 10)}]

#-------------------------------------------------------------------------------
# Image
#-------------------------------------------------------------------------------

# Background last, once the legend has set the height
set mvg [linsert $mvg 0 "viewbox 0 0 $width $height" "stroke none" "fill $ground_colour" \
    "rectangle 0,0 $width,$height" "font DejaVu-Sans"]
file mkdir [file dirname $image]
file delete -force $image
exec -ignorestderr convert mvg:- -depth 8 $image << [join $mvg \n]
if {![file exists $image]} {
    fail "no image written to $image"
}
puts "picture_clock: wrote $image, ${width}x$height, $net_count clock nets, [llength $cells] cells, $sinks sinks"
