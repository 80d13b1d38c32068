#===============================================================================
# port_skew.tcl: clock arrival of port registers by interface
#===============================================================================
# Usage: DB=<odb> LIBS=<Liberty files of one corner> SPEF=<spef of that
#        corner> [EARLY_FILE=<file> EARLY_LIMIT=<ps>] openroad -exit port_skew.tcl
# A record for the run notes, in the func mode: for each port group, the
# registers on its port paths and their clock arrival against the mean
# arrival over every register of the same clock. With EARLY_FILE, the port
# registers whose clock comes more than EARLY_LIMIT before the mean are
# written there with their skew, for the ECO stage.

source [file join [file dirname [info script]] sta_setup.tcl]

# Midway between the early and late arrival, which undoes the 5% derates
proc clock_arrival {inst} {
    set pin [get_pins "[$inst getName]/CLK"]
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc port_clock {inst} {
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    return [get_name [lindex $clocks 0]]
}

#-------------------------------------------------------------------------------
# Mean arrival by clock
#-------------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict lappend arrivals [port_clock $inst] [clock_arrival $inst]
    }
}
dict for {clock values} $arrivals {
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s mean arrival %7.1f ps over %d registers" $clock [dict get $means $clock] [llength $values]]
}

#-------------------------------------------------------------------------------
# Port registers by group
#-------------------------------------------------------------------------------
set groups {
    s_axis {s_axis_*}
    pt     {pt_*}
    ahb    {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
    scan   {scan_in* scan_out*}
}
puts [format "%-8s %9s %9s %9s %s" group registers "worst ps" "over 50" "worst register"]
foreach {group patterns} $groups {
    set registers {}
    set ports [get_ports $patterns]
    set inputs  [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : ""}}] {}]
    set outputs [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : ""}}] {}]
    set pins {}
    if {[llength $inputs]} {
        foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend pins [get_property $path endpoint]
        }
    }
    if {[llength $outputs]} {
        foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            lappend pins [get_property $path startpoint]
        }
    }
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            dict set registers [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    if {![dict size $registers]} {
        puts "port_skew: FAIL, no register on the $group ports"
        exit 1
    }
    set worst 0.0
    set worst_name ""
    set over 0
    dict for {name inst} $registers {
        set skew [expr {[clock_arrival $inst] - [dict get $means [port_clock $inst]]}]
        dict set port_skews $name $skew
        if {abs($skew) > abs($worst)} {
            set worst $skew
            set worst_name $name
        }
        if {abs($skew) > 50.0} {
            incr over
        }
    }
    puts [format "%-8s %9d %+9.1f %9d %s" $group [dict size $registers] $worst $over $worst_name]
}

#-------------------------------------------------------------------------------
# Early port registers for the ECO
#-------------------------------------------------------------------------------
if {[info exists ::env(EARLY_FILE)]} {
    set channel [open $::env(EARLY_FILE) w]
    set early 0
    dict for {name skew} $port_skews {
        if {$skew < -$::env(EARLY_LIMIT)} {
            puts $channel [format "%s %.1f" $name $skew]
            incr early
        }
    }
    close $channel
    puts "port_skew: $early port registers more than $::env(EARLY_LIMIT) ps early"
}
