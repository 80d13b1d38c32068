#===============================================================================
# views_lef.tcl: LEF abstract and netlists of the routed block
#===============================================================================
# Usage: DB=<odb> OBS_LAYERS=<layers> LEF=<lef> NETLIST=<verilog>
#        PG_NETLIST=<verilog> WRAPPER=<verilog> openroad -exit views_lef.tcl

read_db $::env(DB)

#-------------------------------------------------------------------------------
# Netlists
#-------------------------------------------------------------------------------
# Fill, decap and tap cells have no timing view, so only the netlist with
# supplies keeps them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PG_NETLIST)

# A top module around one instance of the block, to read the timing model
set file [open $::env(NETLIST)]
set declarations {}
set ports {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\M} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range port]} {
        lappend declarations "  $direction $range$port;"
        lappend ports $port
    }
}
close $file

set file [open $::env(WRAPPER) w]
puts $file "module dpe_wrapper ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  dpe u_dpe ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $file "endmodule"
close $file

#-------------------------------------------------------------------------------
# Abstract
#-------------------------------------------------------------------------------
# The bloated abstract covers the whole outline on every layer in use, the
# implant layers too. Only the obstructions on OBS_LAYERS are kept, so the
# SoC grid can cross the block above them.
set full $::env(LEF).full
write_abstract_lef -bloat_occupied_layers $full

set file [open $full]
set lines [split [read $file] \n]
close $file

set kept {}
set in_obs 0
set keep 1
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
        set in_obs 0
        set keep 1
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
        set keep [expr {$layer in $::env(OBS_LAYERS)}]
    }
    if {$keep} {
        lappend kept $line
    }
}

set file [open $::env(LEF) w]
puts -nonewline $file [join $kept \n]
close $file
file delete $full
