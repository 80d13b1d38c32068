#===============================================================================
# views_ports.tcl: worst slack at each port of the loaded design
#===============================================================================
# Writes one line a port: name, direction, setup and hold slack in ps, with
# "-" where no constrained path starts or ends. Clock ports are left out.

# Worst slack of one path search, "-" where it finds no path
proc worst_slack {args} {
    set worst -
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "-" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    set out [open $file w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach delay {max min} {
            lappend slacks [worst_slack $side $port -path_delay $delay]
        }
        puts $out [join [list $name $direction {*}$slacks] \t]
    }
    close $out
}
