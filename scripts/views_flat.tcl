#===============================================================================
# views_flat.tcl: port slacks of the routed netlist
#===============================================================================
# Usage: DB=<odb> LIBS=<liberty files> SPEF=<spef> SDC=<standalone sdc>
#        SLACKS=<tsv> openroad -exit views_flat.tcl

source [file join [file dirname [info script]] views_ports.tcl]

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

write_port_slacks $::env(SLACKS)
