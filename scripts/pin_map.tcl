#===============================================================================
# pin_map.tcl: block pins by edge and layer
#===============================================================================
# Usage: DB=<odb> [OUT=<file>] openroad -exit pin_map.tcl
# Signal pins are listed one a line, then grouped by edge, layer and bus with
# their span along the edge. Supply pins are listed by layer alone.

proc fail {message} {
    puts "pin_map: FAIL, $message"
    exit 1
}

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
if {![file exists $db_file]} {
    fail "missing database '$db_file'"
}
read_db $db_file
set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    return [expr {$value / $::unit}]
}

# Edge that a pin shape touches
proc pin_edge {box} {
    set die $::die
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
        return ""
    }
    return [lindex $edges 0]
}

#-------------------------------------------------------------------------------
# Pins
#-------------------------------------------------------------------------------
set lines {}
set groups {}
set supplies {}
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        set boxes [concat $boxes [$bpin getBoxes]]
    }
    if {[llength $boxes] == 0} {
        fail "$name has no pin shape"
    }

    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            dict incr supplies "$name [[$box getTechLayer] getName]"
        }
        continue
    }

    if {[llength $boxes] != 1} {
        fail "$name has [llength $boxes] pin shapes"
    }
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set edge  [pin_edge $box]
    if {$edge eq ""} {
        fail "$name is not on exactly one edge of the die"
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set position [expr {$edge in {west east} ? $y : $x}]
    lappend lines [format "%-18s %-6s %-5s %-3s %8.3f %8.3f" $name [string tolower [$bterm getIoType]] $edge $layer $x $y]
    incr signals

    regexp {^([^\[]+)} $name -> bus
    dict lappend groups [list $edge $layer $bus] $position
}
if {$signals == 0} {
    fail "no signal pins in $db_file"
}

#-------------------------------------------------------------------------------
# Report
#-------------------------------------------------------------------------------
set report {}
lappend report "# Written by scripts/pin_map.tcl from $db_file"
lappend report [format "# die %.3f x %.3f um" [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
lappend report ""
lappend report [format "%-18s %-6s %-5s %-3s %8s %8s" pin dir edge lay x_um y_um]
set report [concat $report [lsort -dictionary $lines]]
lappend report ""
lappend report [format "%-5s %-5s %-14s %5s  %s" edge layer bus pins "span along the edge (um)"]
foreach key [lsort -index 0 [lsort -index 2 [dict keys $groups]]] {
    lassign $key edge layer bus
    set positions [lsort -real [dict get $groups $key]]
    lappend report [format "%-5s %-5s %-14s %5d  %.3f to %.3f" $edge $layer $bus [llength $positions] \
        [lindex $positions 0] [lindex $positions end]]
}
lappend report ""
dict for {key count} $supplies {
    lassign $key name layer
    lappend report [format "supply %-4s %-3s %4d shapes" $name $layer $count]
}
lappend report "pin_map: $signals signal pins"

if {[info exists ::env(OUT)]} {
    set out [open $::env(OUT) w]
    puts $out [join $report "\n"]
    close $out
}
puts [join $report "\n"]
