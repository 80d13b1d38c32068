#===============================================================================
# views_lef_check.tcl: read-back of the LEF abstract
#===============================================================================
# Usage: TECH_LEF=<lef> LEF=<lef> NETLIST=<verilog> OBS_LAYERS=<layers>
#        PG_LAYER=<layer> openroad -exit views_lef_check.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set failures {}
set master [[ord::get_db] findMaster dpe]
if {$master eq "NULL"} {
    error "no macro dpe in $::env(LEF)"
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
puts [format "macro dpe, class %s, %.3f x %.3f um" [$master getType] \
    [expr {double($width) / $micron}] [expr {double($height) / $micron}]]

#-------------------------------------------------------------------------------
# Pins by edge and layer
#-------------------------------------------------------------------------------
set places {}
set supplies {}
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $shapes]} {
        lappend failures "pin $name has no shape"
        continue
    }

    if {[$mterm getSigType] in {POWER GROUND}} {
        set type   [string tolower [$mterm getSigType]]
        set layers [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]
        puts [format "%s pin %s: %d shapes on %s" $type $name [llength $shapes] $layers]
        if {$layers ne $::env(PG_LAYER)} {
            lappend failures "supply pin $name is on $layers, not on $::env(PG_LAYER)"
        }
        dict set supplies $type $name
        continue
    }

    lappend lef_pins $name
    foreach box $shapes {
        set edge ""
        if {[$box xMin] == 0} {
            set edge west
        } elseif {[$box xMax] == $width} {
            set edge east
        } elseif {[$box yMin] == 0} {
            set edge south
        } elseif {[$box yMax] == $height} {
            set edge north
        }
        if {$edge eq ""} {
            set x [expr {double([$box xMin]) / $micron}]
            set y [expr {double([$box yMin]) / $micron}]
            lappend failures [format "pin %s is off the edge at (%.3f, %.3f) um" $name $x $y]
            continue
        }
        dict set places "$edge [[$box getTechLayer] getName]" $name 1
    }
}

puts "\nsignal pins by edge and layer:"
foreach key [lsort [dict keys $places]] {
    set names [dict keys [dict get $places $key]]
    set buses [lsort -unique [lmap name $names { regsub {\[\d+\]$} $name {} }]]
    puts [format "  %-6s %-4s %4d  %s" {*}$key [llength $names] $buses]
}
foreach type {power ground} {
    if {![dict exists $supplies $type]} {
        lappend failures "no $type pin"
    }
}

#-------------------------------------------------------------------------------
# Ports of the netlist
#-------------------------------------------------------------------------------
set netlist_pins {}
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+);} $line -> - range high low port]} {
        if {$range eq ""} {
            lappend netlist_pins $port
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend netlist_pins "$port\[$bit\]"
            }
        }
    }
}
close $file

set lef_pins [lsort $lef_pins]
set netlist_pins [lsort $netlist_pins]
puts "\n[llength $lef_pins] signal pins in the LEF, [llength $netlist_pins] ports in the netlist"
foreach pin $netlist_pins {
    if {$pin ni $lef_pins} {
        lappend failures "port $pin of the netlist has no LEF pin"
    }
}
foreach pin $lef_pins {
    if {$pin ni $netlist_pins} {
        lappend failures "LEF pin $pin is no port of the netlist"
    }
}

#-------------------------------------------------------------------------------
# Obstructions
#-------------------------------------------------------------------------------
set obstructions {}
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
puts "\nobstructions: [join [lmap {layer count} $obstructions { format "%s (%d)" $layer $count }] {, }]"
foreach layer [dict keys $obstructions] {
    if {$layer ni $::env(OBS_LAYERS)} {
        lappend failures "obstruction on $layer"
    }
}
foreach layer $::env(OBS_LAYERS) {
    if {![dict exists $obstructions $layer]} {
        lappend failures "no obstruction on $layer"
    }
}

if {[llength $failures]} {
    puts "\nLEF read-back: FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "\nLEF read-back: PASS"
