#===============================================================================
# floorplan.tcl: dpe macros, channels and pins
#===============================================================================
# Data flows west to east. The front end sits by the west pins, the unwrap
# lanes in the middle, filter, ray and output stages by the east pins, and
# the AHB registers under the north pins.

# ORFS sources this file inside a procedure.
global block tech dbu core_lx core_ly core_ux core_uy die channel x_step macros corner_gap pin_length

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core     [$block getCoreArea]
set core_lx  [$core xMin]
set core_ly  [$core yMin]
set core_ux  [$core xMax]
set core_uy  [$core yMax]
set core_w   [expr {$core_ux - $core_lx}]
set die      [$block getDieArea]

set channel  [dbu $::env(DPE_CHANNEL)]

#-------------------------------------------------------------------------------
# Macro grid
#-------------------------------------------------------------------------------
# Macros sit on the site grid in x. In y they sit on a core edge, which
# the outline puts on the M4 track grid, so their M4 pins are on track.
set x_step [[[lindex [$block getRows] 0] getSite] getWidth]

proc snap_x {x} {
    set offset [expr {$x - $::core_lx}]
    return [expr {$::core_lx + int(floor(double($offset) / $::x_step)) * $::x_step}]
}

#-------------------------------------------------------------------------------
# Macros by query
#-------------------------------------------------------------------------------
proc find_macro {wrapper master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {[string match "*${wrapper}.u_macro" [$inst getName]] && [$master getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one $master_name under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

set column [find_macro u_column fakeram_256x128]
set wiggle [find_macro u_wiggle fakeram_256x64]
set line0  [find_macro u_line0  fakeram_256x64]
set line1  [find_macro u_line1  fakeram_256x64]
set ray0   [find_macro u_ray0   fakeram7_128x64]
set ray1   [find_macro u_ray1   fakeram7_128x64]
set ray2   [find_macro u_ray2   fakeram7_128x64]
set ray3   [find_macro u_ray3   fakeram7_128x64]

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != 8} {
    error "floorplan: expected 8 macros, found $macro_count"
}

proc width {inst} {
    return [[$inst getMaster] getWidth]
}

proc height {inst} {
    return [[$inst getMaster] getHeight]
}

# The fakeram pins are on the west edge of the master. R0 keeps them facing
# west, MY turns them to face east.
proc put {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

#-------------------------------------------------------------------------------
# Macro placement
#-------------------------------------------------------------------------------
# u_column and u_wiggle: back to back on the south edge, centred on the first
# quarter of the core
set pair_w   [expr {[width $column] + [width $wiggle]}]
set column_x [snap_x [expr {$core_lx + $core_w / 4 - $pair_w / 2}]]
put $column $column_x                        $core_ly R0
put $wiggle [expr {$column_x + [width $column]}] $core_ly MY

# u_line0 and u_line1: back to back on the south edge, centred at five eighths
set pair_w  [expr {[width $line0] + [width $line1]}]
set line0_x [snap_x [expr {$core_lx + 5 * $core_w / 8 - $pair_w / 2}]]
put $line0 $line0_x                            $core_ly R0
put $line1 [expr {$line0_x + [width $line0]}] $core_ly MY

# Ray banks: a 2 x 2 block on the north edge, one channel in from the
# north-east corner. Abutted banks left the lowest read-data pin of the upper
# bank too close to the bank below for M4 spacing, so the rows are 2.16 um
# apart, a multiple of both the row height and the M4 pitch.
set ray_gap   [dbu 2.16]
set ray_east  [snap_x [expr {$core_ux - $channel - [width $ray1]}]]
set ray_west  [expr {$ray_east - [width $ray0]}]
set ray_upper [expr {$core_uy - [height $ray0]}]
set ray_lower [expr {$ray_upper - $ray_gap - [height $ray2]}]
put $ray0 $ray_west $ray_upper R0
put $ray1 $ray_east $ray_upper MY
put $ray2 $ray_west $ray_lower R0
put $ray3 $ray_east $ray_lower MY

set macros [list $column $wiggle $line0 $line1 $ray0 $ray1 $ray2 $ray3]

#-------------------------------------------------------------------------------
# Pin channels
#-------------------------------------------------------------------------------
# Every SRAM input needs a hold buffer, so each pin edge faces a channel with
# a soft blockage: global placement keeps logic out, and buffers may go in.
proc pin_channel {inst} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        return [list [expr {[$box xMin] - $::channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $::channel}] [$box yMax]]
}

foreach inst $macros {
    lassign [pin_channel $inst] x1 y1 x2 y2
    if {$x1 < $core_lx || $x2 > $core_ux} {
        error "floorplan: channel of [$inst getName] leaves the core"
    }
    foreach other $macros {
        set box [$other getBBox]
        if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
            error "floorplan: channel of [$inst getName] runs into [$other getName]"
        }
    }
    create_blockage -region [list [um $x1] [um $y1] [um $x2] [um $y2]] -soft
}

#-------------------------------------------------------------------------------
# Pins
#-------------------------------------------------------------------------------
# Each edge keeps its pins off the stretches where a macro and its channel
# meet that edge, and off its corners.
set corner_gap [dbu 2.16]
set pin_length [dbu 0.192]

proc free_spans {edge} {
    switch $edge {
        north - south {
            set lo $::core_lx
            set hi $::core_ux
        }
        default {
            set lo $::core_ly
            set hi $::core_uy
        }
    }
    set taken {}
    foreach inst $::macros {
        set box [$inst getBBox]
        lassign [pin_channel $inst] x1 y1 x2 y2
        set lx [expr {min([$box xMin], $x1)}]
        set ux [expr {max([$box xMax], $x2)}]
        switch $edge {
            north {
                set touches [expr {[$box yMax] == $::core_uy}]
            }
            south {
                set touches [expr {[$box yMin] == $::core_ly}]
            }
            west {
                set touches [expr {[$box xMin] == $::core_lx}]
            }
            east {
                set touches [expr {[$box xMax] == $::core_ux}]
            }
        }
        if {!$touches} {
            continue
        }
        if {$edge in {north south}} {
            lappend taken [list $lx $ux]
        } else {
            lappend taken [list [$box yMin] [$box yMax]]
        }
    }
    set spans {}
    set start [expr {$lo + $::corner_gap}]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span a b
        if {$a - $::corner_gap > $start} {
            lappend spans [list $start [expr {$a - $::corner_gap}]]
        }
        set start [expr {max($start, $b + $::corner_gap)}]
    }
    if {$hi - $::corner_gap > $start} {
        lappend spans [list $start [expr {$hi - $::corner_gap}]]
    }
    return $spans
}

# Bus bits in index order, scalars as given
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "floorplan: no port matches $pattern"
        }
        foreach name [lsort -dictionary $found] {
            lappend names $name
        }
    }
    return $names
}

# Spread the ports evenly over the free spans, on tracks of the pin layer.
proc spread {edge layer_name names} {
    set layer [$::tech findLayer $layer_name]
    set pitch [$layer getPitch]
    set width [$layer getWidth]
    set spans [free_spans $edge]
    set total 0
    foreach span $spans {
        set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
    }
    set count [llength $names]
    if {$count * $pitch * 2 > $total} {
        error "floorplan: $count pins do not fit on the $edge edge"
    }
    if {$edge in {north south}} {
        set grid [$::block findTrackGrid $layer]
        set offset [lindex [$grid getGridX] 0]
    } else {
        set grid [$::block findTrackGrid $layer]
        set offset [lindex [$grid getGridY] 0]
    }
    set die_lx [$::die xMin]
    set die_ly [$::die yMin]
    set die_ux [$::die xMax]
    set die_uy [$::die yMax]
    set step [expr {double($total) / $count}]
    set last -1
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {($i + 0.5) * $step}]
        foreach span $spans {
            lassign $span a b
            if {$along <= $b - $a} {
                set position [expr {$a + $along}]
                break
            }
            set along [expr {$along - ($b - $a)}]
        }
        set position [expr {$offset + round(double($position - $offset) / $pitch) * $pitch}]
        if {$position <= $last} {
            error "floorplan: pins collide on the $edge edge"
        }
        set last $position
        switch $edge {
            north {
                set location [list [um $position] [um [expr {$die_uy - $::pin_length / 2}]]]
                set size     [list [um $width] [um $::pin_length]]
            }
            south {
                set location [list [um $position] [um [expr {$die_ly + $::pin_length / 2}]]]
                set size     [list [um $width] [um $::pin_length]]
            }
            west {
                set location [list [um [expr {$die_lx + $::pin_length / 2}]] [um $position]]
                set size     [list [um $::pin_length] [um $width]]
            }
            east {
                set location [list [um [expr {$die_ux - $::pin_length / 2}]] [um $position]]
                set size     [list [um $::pin_length] [um $width]]
            }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

set west_ports  [ports s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready]
set east_ports  [ports pt_data* pt_valid]
set north_ports [ports haddr* htrans* hsize* hwrite hsel hready hwdata* hclk hresetn \
                       hrdata* hresp hreadyout clk rst_n]
set south_ports [ports scan_en test_mode]
for {set i 0} {$i < 16} {incr i} {
    lappend south_ports "scan_in\[$i\]" "scan_out\[$i\]"
}

lassign $::env(DPE_PIN_LAYERS) layer_h layer_v
spread west  $layer_h $west_ports
spread east  $layer_h $east_ports
spread north $layer_v $north_ports
spread south $layer_v $south_ports

set placed [llength [concat $west_ports $east_ports $north_ports $south_ports]]
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: placed $placed of [llength [$block getBTerms]] ports"
}
