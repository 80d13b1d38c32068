#===============================================================================
# sta_setup.tcl: routed database timed at one corner, func mode
#===============================================================================

foreach name {DB LIBS SPEF} {
    if {![info exists ::env($name)] || ![llength $::env($name)]} {
        puts "sta_setup: FAIL, $name is not set"
        exit 1
    }
}

suppress_message STA 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc [file join [file dirname [info script]] .. constraints dpe.sdc]
set_propagated_clock [all_clocks]
