#===============================================================================
# views_timing.tcl: Liberty timing model of one corner
#===============================================================================
# Usage: DB=<odb> LIBS=<liberty files> SPEF=<spef> SDC=<standalone sdc>
#        CORNER=<name> LIB=<liberty out> MODEL_SDC=<sdc out> SLACKS=<tsv>
#        openroad -exit views_timing.tcl

source [file join [file dirname [info script]] views_ports.tcl]

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)

#-------------------------------------------------------------------------------
# Constraints without input drivers
#-------------------------------------------------------------------------------
# write_timing_model counts the driving cell of an input into its arcs, and
# the driver at the top adds its own delay again. On the clock ports that
# shifts every arc, on the data inputs the setup and hold arcs of the port.
# The drivers are left out here and put back for the flat timing below.
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file

set model_lines {}
set drivers {}
foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
        lappend drivers $line
    } else {
        lappend model_lines $line
    }
}
if {![llength $drivers]} {
    error "no set_driving_cell in $::env(SDC)"
}

set file [open $::env(MODEL_SDC) w]
puts $file [join $model_lines \n]
close $file

read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

#-------------------------------------------------------------------------------
# Model
#-------------------------------------------------------------------------------
write_timing_model -library_name dpe_$::env(CORNER) -cell_name dpe $::env(LIB)

#-------------------------------------------------------------------------------
# Flat port timing with the drivers back
#-------------------------------------------------------------------------------
# A driving cell set after the first timing update is not seen until the
# parasitics are read again.
foreach line $drivers {
    eval $line
}
read_spef $::env(SPEF)
write_port_slacks $::env(SLACKS)
