#===============================================================================
# check_floorplan.tcl: floorplan rules on the placed dpe database
#===============================================================================
# Run as
#   PLACED_DB=.../3_place.odb SYNTH_DB=.../1_synth.odb SETTINGS=flow/config.mk \
#     openroad -exit -no_init scripts/check_floorplan.tcl
# It exits with 1 and names every broken rule.

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc load {path} {
    if {![file exists $path]} {
        error "check_floorplan: $path does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

set placed_db [load $::env(PLACED_DB)]
set synth_db  [load $::env(SYNTH_DB)]
set block     [[$placed_db getChip] getBlock]
set tech      [$placed_db getTech]
set dbu       [$tech getDbUnitsPerMicron]
set core      [$block getCoreArea]
set die       [$block getDieArea]
set stack_gap [expr {round(2.16 * $dbu)}]

#-------------------------------------------------------------------------------
# Utilization at the floorplan and outline
#-------------------------------------------------------------------------------
set area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
if {abs($utilization - 56.0) > 1.0} {
    fail [format "utilization %.2f%% is not within 56 +/- 1" $utilization]
}

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / 1.5 - 1.0) > 0.01} {
    fail [format "outline %.4f:1 is not 1.5:1 within 1%%" $aspect]
}

#-------------------------------------------------------------------------------
# Macros
#-------------------------------------------------------------------------------
# A macro is flush if it meets a core edge, or stacks on a flush macro away
# from that edge (the lower ray banks): the edge they share runs along it.
# Stacked macros may stand apart by up to the row halo, which no cell enters.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros instead of 8"
}

# Directions of the core edges that a box meets
proc core_edges {box} {
    set core $::core
    set found {}
    if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
        lappend found horizontal
    }
    if {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]} {
        lappend found vertical
    }
    return $found
}

# Direction of the edge that two boxes share, if any
proc shared_edge {a b} {
    set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set halo $::stack_gap
    set y_gap [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set x_gap [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    if {$x_overlap > 0 && $y_gap >= 0 && $y_gap <= $halo} {
        return horizontal
    }
    if {$y_overlap > 0 && $x_gap >= 0 && $x_gap <= $halo} {
        return vertical
    }
    return ""
}

set flush {}
foreach inst $macros {
    set edges [core_edges [$inst getBBox]]
    if {[llength $edges]} {
        dict set flush $inst $edges
    }
}
set grown 1
while {$grown} {
    set grown 0
    foreach inst $macros {
        if {[dict exists $flush $inst]} {
            continue
        }
        dict for {other edges} $flush {
            set shared [shared_edge [$inst getBBox] [$other getBBox]]
            if {$shared ne "" && $shared in $edges} {
                dict set flush $inst [list $shared]
                set grown 1
                break
            }
        }
    }
}

# Edge of the master that holds the signal pins
proc pin_side {master} {
    set lx 1e12
    set ux -1e12
    set ly 1e12
    set uy -1e12
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set lx [expr {min($lx, [$box xMin])}]
                set ux [expr {max($ux, [$box xMax])}]
                set ly [expr {min($ly, [$box yMin])}]
                set uy [expr {max($uy, [$box yMax])}]
            }
        }
    }
    set w [$master getWidth]
    set h [$master getHeight]
    if {$ux <= $w / 4} {
        return west
    } elseif {$lx >= 3 * $w / 4} {
        return east
    } elseif {$uy <= $h / 4} {
        return south
    } elseif {$ly >= 3 * $h / 4} {
        return north
    }
    return none
}

set turned {
    R0   {west west east east south south north north}
    MY   {west east east west south south north north}
    MX   {west west east east south north north south}
    R180 {west east east west south north north south}
}

set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend blockages [$blockage getBBox]
    }
}

set channel [expr {10 * $dbu}]
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {![dict exists $flush $inst]} {
        fail "$name is not flush with a core edge"
    }
    if {![dict exists $turned $orient]} {
        fail "$name has orientation $orient"
        continue
    }
    set side [dict get [dict get $turned $orient] [pin_side [$inst getMaster]]]
    switch $side {
        west  { set lane [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set lane [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]] }
        south { set lane [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]] }
        north { set lane [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]] }
    }
    lassign $lane x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
        fail "$name ($orient): pin edge faces $side, less than 10 um from the core edge"
        continue
    }
    foreach other $macros {
        set ob [$other getBBox]
        if {$other ne $inst && $x1 < [$ob xMax] && $x2 > [$ob xMin] && $y1 < [$ob yMax] && $y2 > [$ob yMin]} {
            fail "$name ($orient): pin channel on the $side runs into [$other getName]"
        }
    }
    set covered 0
    foreach soft $blockages {
        if {[$soft xMin] <= $x1 && [$soft yMin] <= $y1 && [$soft xMax] >= $x2 && [$soft yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "$name: no soft blockage over its pin channel on the $side"
    }
}

#-------------------------------------------------------------------------------
# Ports
#-------------------------------------------------------------------------------
set edges {
    s_axis_*  west
    pt_*      east
    clk       north
    rst_n     north
    h*        north
    scan_*    south
    test_mode south
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern edge} $edges {
        if {$want eq "" && [string match $pattern $name]} {
            set want $edge
        }
    }
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend found west }
            if {[$box xMax] == [$die xMax]} { lappend found east }
            if {[$box yMin] == [$die yMin]} { lappend found south }
            if {[$box yMax] == [$die yMax]} { lappend found north }
        }
    }
    if {$want eq "" || [lsort -unique $found] ne [list $want]} {
        fail "port $name is on '[lsort -unique $found]', not on the ${want} edge"
    }
}

#-------------------------------------------------------------------------------
# Scan flops and chains
#-------------------------------------------------------------------------------
set scan  0
set plain 0
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                fail "[$inst getName]/$pin is not connected"
            }
        }
        set si_net [[$inst findITerm SI] getNet]
        set driver [expr {$si_net eq "NULL" ? "NULL" : [$si_net getFirstOutput]}]
        if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set stitched 1
        }
    } elseif {[regexp {^DFF[HL]QN} $master]} {
        incr plain
    }
}
if {$scan == 0 || $plain} {
    fail "$scan scan flops, $plain plain flops left"
}

# Once stitched, each scan_out[i] leads back, flop by flop through SI, to
# scan_in[i], and the 16 chains hold every scan flop.
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc is_scan_flop {object} {
    return [expr {[string match *dbInst $object] && [string match SDF* [[$object getMaster] getName]]}]
}

if {$stitched} {
    set chained 0
    for {set i 0} {$i < 16} {incr i} {
        set bterm [$block findBTerm "scan_out\[$i\]"]
        set source [driver_through_buffers [$bterm getNet]]
        set length 0
        while {[is_scan_flop $source] && $length <= $scan} {
            incr length
            set source [driver_through_buffers [[$source findITerm SI] getNet]]
        }
        if {![string match *dbBTerm $source] || [$source getName] ne "scan_in\[$i\]"} {
            fail "scan chain $i does not lead back to scan_in\[$i\]"
        }
        incr chained $length
    }
    if {$chained != $scan} {
        fail "the chains hold $chained of $scan scan flops"
    }
}

#-------------------------------------------------------------------------------
# Routing layers
#-------------------------------------------------------------------------------
set top [[$tech findLayer M7] getRoutingLevel]

set settings {}
set file [open $::env(SETTINGS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $file

foreach key {MAX_ROUTING_LAYER MIN_ROUTING_LAYER DPE_PIN_LAYERS} {
    if {![dict exists $settings $key]} {
        fail "$::env(SETTINGS) sets no $key"
        continue
    }
    foreach name [dict get $settings $key] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > $top} {
            fail "$key = $name is not a routing layer up to M7"
        }
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                fail "[$net getName] has a strap on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}

#-------------------------------------------------------------------------------
# Verdict
#-------------------------------------------------------------------------------
puts [format "utilization %.2f%%, outline %.4f:1, %d macros, %d ports, %d scan flops%s" \
    $utilization $aspect [llength $macros] [llength [$block getBTerms]] $scan \
    [expr {$stitched ? ", stitched" : ", unstitched"}]]
if {[llength $failures]} {
    puts "check_floorplan: FAIL ([llength $failures])"
    exit 1
}
puts "check_floorplan: PASS"
