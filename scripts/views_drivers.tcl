#===============================================================================
# views_drivers.tcl: driver delays at the model pins
#===============================================================================
# Usage: WRAPPER=<verilog> LIBS=<liberty files> PINS=<liberty> SDC=<sdc>
#        DRIVERS=<cells> PORTS=<ports> OUT=<tsv> sta -exit views_drivers.tcl
# Writes, for each driving cell and port, the delay and slew of the driver
# into the pin capacitance of the model, as a top-level timer finds them.
# SDC holds the clocks and derates, and an input delay of 0 at each data port.

suppress_msg 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_liberty $::env(PINS)
read_verilog $::env(WRAPPER)
link_design dpe_wrapper
read_sdc $::env(SDC)

# The model of pins has zero setup and hold checks, so that the slack of a
# check is the difference of the driver delays at the data and clock pins.
set clock_ports {}
set sources {}
set periods {}
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    lappend clock_ports $source
    dict set sources [get_name $clock] $source
    dict set periods $source [get_property $clock period]
}

proc last_arrival {end} {
    return [get_property [lindex [get_property $end points] end] arrival]
}

set out [open $::env(OUT) w]
foreach driver $::env(DRIVERS) {
    set_driving_cell -lib_cell $driver -pin Y [get_ports $::env(PORTS)]
    set clock_delays {}
    foreach name $::env(PORTS) {
        if {$name in $clock_ports} {
            continue
        }
        set pin [get_pins u_dpe/$name]
        foreach edge {rise fall} {
            # A search frees the path ends of the one before it.
            set setup [lindex [find_timing_paths -${edge}_from [get_ports $name] -path_delay max] 0]
            if {$setup eq ""} {
                error "views_drivers: no setup check at u_dpe/$name with $driver"
            }
            set clock       [dict get $sources [get_name [get_property $setup endpoint_clock]]]
            set late        [last_arrival $setup]
            set setup_slack [get_property $setup slack]

            set hold [lindex [find_timing_paths -${edge}_from [get_ports $name] -path_delay min] 0]
            if {$hold eq ""} {
                error "views_drivers: no hold check at u_dpe/$name with $driver"
            }
            set early      [last_arrival $hold]
            set hold_slack [get_property $hold slack]

            dict lappend clock_delays [list $clock early] [expr {$setup_slack - [dict get $periods $clock] + $late}]
            dict lappend clock_delays [list $clock late] [expr {$early - $hold_slack}]
            puts $out [join [list $driver $name $edge $late $early \
                [get_property $pin slew_max_$edge] [get_property $pin slew_min_$edge]] \t]
        }
    }

    # Every data pin must give the same clock delays.
    foreach clock $clock_ports {
        if {![dict exists $clock_delays [list $clock late]]} {
            error "views_drivers: no data pin checked against $clock"
        }
        set delays {}
        foreach key {late early} {
            set values [dict get $clock_delays [list $clock $key]]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            if {$high - $low > 0.01} {
                error "views_drivers: $key delays at $clock spread from $low to $high with $driver"
            }
            lappend delays $low
        }
        set pin [get_pins u_dpe/$clock]
        puts $out [join [list $driver $clock rise {*}$delays \
            [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]] \t]
    }
}
close $out
