#===============================================================================
# views_compare.tcl: Liberty model against flat timing at the ports
#===============================================================================
# Usage: WRAPPER=<verilog> LIBS=<liberty files> LATE=<liberty> EARLY=<liberty>
#        SDC=<sdc> FLAT=<tsv> PROJECT=<tsv> SLACKS=<tsv> OUT=<report>
#        sta -exit views_compare.tcl
# FLAT holds the port slacks of the routed netlist under SDC, PROJECT those
# under the project SDC in the same session that wrote SDC. PROJECT=none, for
# an SDC whose port conditions were changed by hand, leaves that comparison
# out, and the report says so.

source [file join [file dirname [info script]] views_ports.tcl]

#-------------------------------------------------------------------------------
# Model timing
#-------------------------------------------------------------------------------
suppress_msg 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_liberty -max $::env(LATE)
read_liberty -min $::env(EARLY)
read_verilog $::env(WRAPPER)
link_design dpe_wrapper
read_sdc $::env(SDC)

# The models carry the block's derates, so the SDC's derates must not apply to
# them again.
set_timing_derate -early 1.0 -cell_delay [get_cells u_dpe]
set_timing_derate -late  1.0 -cell_delay [get_cells u_dpe]

write_port_slacks $::env(SLACKS)

#-------------------------------------------------------------------------------
# Differences
#-------------------------------------------------------------------------------
proc read_slacks {file} {
    set slacks {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] port direction setup hold
        dict set slacks $port [list $direction $setup $hold]
    }
    close $channel
    if {![dict size $slacks]} {
        error "no ports in $file"
    }
    return $slacks
}

set model   [read_slacks $::env(SLACKS)]
set flat    [read_slacks $::env(FLAT)]
set against_project [expr {$::env(PROJECT) ne "none"}]
set project [expr {$against_project ? [read_slacks $::env(PROJECT)] : $flat}]

set groups {
    reset  {rst_n hresetn}
    stream {s_axis_*}
    point  {pt_*}
    ahb    {h*}
    scan   {scan_* test_mode}
}
set soc_groups {reset scan}
set checks {
    input  {setup hold}
    output {clock-to-output_late clock-to-output_early}
}

# Bounds of model slack minus flat slack at a functional port, in ps
set optimistic_limit  0.5
set pessimistic_limit 10.0

# Under set_max_delay -ignore_clock_latency (the crossings between clk and
# hclk) the timer drops the arrival at the reference pin of an output delay,
# which a plain number cannot do. There the setup slacks under the two SDCs
# differ by exactly the late reference arrival in the header of SDC.
set late_arrivals {}
set file [open $::env(SDC)]
while {[gets $file line] >= 0} {
    if {[regexp {^#\s+\S+\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\S+$} $line -> late]} {
        lappend late_arrivals $late
    }
}
close $file

set differences {}
set one_sided {}
set untimed {}
set soc_timed {}
set soc_ports {}
set out_of_bounds {}
set crossings {}
set mismatches {}
dict for {port entry} $flat {
    lassign $entry direction flat_setup flat_hold
    if {![dict exists $model $port] || ![dict exists $project $port]} {
        error "$port is missing from the model or the project SDC timing"
    }
    lassign [dict get $model $port] - model_setup model_hold
    lassign [dict get $project $port] - project_setup project_hold

    foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] \
            project_slack [list $project_setup $project_hold] {
        if {$flat_slack eq "-" && $project_slack eq "-"} {
            continue
        }
        if {$flat_slack eq "-" || $project_slack eq "-"} {
            lappend mismatches "$port $check: standalone $flat_slack, project $project_slack"
            continue
        }
        set difference [expr {$flat_slack - $project_slack}]
        if {abs($difference) <= 0.5} {
            continue
        }
        set crossing 0
        foreach late $late_arrivals {
            if {$check eq "setup" && abs(abs($difference) - $late) <= 0.5} {
                set crossing 1
            }
        }
        if {$crossing} {
            lappend crossings [format "%s %s: %+.1f" $port $check $difference]
        } else {
            lappend mismatches [format "%s %s: %+.1f" $port $check $difference]
        }
    }

    set group other
    foreach {name patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set group $name
                break
            }
        }
        if {$group ne "other"} {
            break
        }
    }

    # Ports left to the SoC must have no arc in the model. A set_max_delay
    # from such a port still ends at the model pin, so the arcs of the model
    # cell are counted, and not the wire to it.
    if {$group in $soc_groups} {
        lappend soc_ports $port
        set arcs 0
        foreach edge [concat [get_timing_edges -to [get_pins u_dpe/$port]] \
                             [get_timing_edges -from [get_pins u_dpe/$port]]] {
            if {[string match u_dpe/* [get_full_name [get_property $edge from_pin]]]
                && [string match u_dpe/* [get_full_name [get_property $edge to_pin]]]} {
                incr arcs
            }
        }
        if {$arcs} {
            lappend soc_timed "$port ($arcs timing arcs)"
        }
        continue
    }

    foreach check [dict get $checks $direction] flat_slack [list $flat_setup $flat_hold] \
            model_slack [list $model_setup $model_hold] {
        if {$flat_slack eq "-" && $model_slack eq "-"} {
            lappend untimed "$port $check"
            continue
        }
        if {$flat_slack eq "-" || $model_slack eq "-"} {
            lappend one_sided "$port $check (flat $flat_slack, model $model_slack)"
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        dict lappend differences [list $group $check] [list $difference $port]
        if {$difference > $optimistic_limit || $difference < -$pessimistic_limit} {
            lappend out_of_bounds [format "%s %s: %+.1f" $port $check $difference]
        }
    }
}

#-------------------------------------------------------------------------------
# Report
#-------------------------------------------------------------------------------
set out [open $::env(OUT) w]
puts $out "Models [file tail $::env(LATE)] (late) and [file tail $::env(EARLY)] (early) against the"
puts $out "routed netlist, constraints [file tail $::env(SDC)]"
puts $out "Differences are model slack minus flat slack, in ps. A negative difference is"
puts $out "pessimistic. Bounds: at most +$optimistic_limit and at least -$pessimistic_limit.\n"
puts $out [format "%-8s %-22s %6s %9s %9s  %-22s %s" group check ports min max "at min" "at max"]
foreach {group patterns} [concat $groups {other {}}] {
    foreach check {setup hold clock-to-output_late clock-to-output_early} {
        if {![dict exists $differences [list $group $check]]} {
            continue
        }
        set entries [lsort -real -index 0 [dict get $differences [list $group $check]]]
        lassign [lindex $entries 0] low low_port
        lassign [lindex $entries end] high high_port
        puts $out [format "%-8s %-22s %6d %9.1f %9.1f  %-22s %s" $group $check [llength $entries] \
            $low $high $low_port $high_port]
    }
}
puts $out "\nOut of bounds: [llength $out_of_bounds]"
foreach line $out_of_bounds {
    puts $out "  $line"
}
puts $out "\nTimed on one side only: [llength $one_sided]"
foreach line $one_sided {
    puts $out "  $line"
}
puts $out "\nNo timed path in the model or the netlist: [llength $untimed]"
foreach line $untimed {
    puts $out "  $line"
}
puts $out "\nLeft to the SoC (no arc in the model): [llength $soc_ports] ports, timed in the model: [llength $soc_timed]"
foreach line $soc_timed {
    puts $out "  $line"
}
if {$against_project} {
    puts $out "\nFlat slacks, standalone SDC against project SDC, beyond 0.5 ps:"
    puts $out "  on crossings bounded without clock latency: [llength $crossings]"
    foreach line $crossings {
        puts $out "    $line"
    }
    puts $out "  elsewhere: [llength $mismatches]"
    foreach line $mismatches {
        puts $out "    $line"
    }
} else {
    puts $out "\nFlat slacks, standalone SDC against project SDC: not compared (PROJECT=none)"
}
close $out

set failures {}
if {[llength $out_of_bounds]} {
    lappend failures "[llength $out_of_bounds] port checks out of bounds"
}
if {[llength $mismatches]} {
    lappend failures "the standalone SDC times [llength $mismatches] port checks unlike the project SDC"
}
if {[llength $one_sided]} {
    lappend failures "[llength $one_sided] port checks are timed in only one of model and flat netlist"
}
if {[llength $soc_timed]} {
    lappend failures "the model times [llength $soc_timed] ports that are left to the SoC"
}
if {![dict size $differences]} {
    lappend failures "no port is timed in both the model and the flat netlist"
}
if {[llength $failures]} {
    puts "comparison: FAIL, [join $failures {, }], see $::env(OUT)"
    exit 1
}
puts "comparison: PASS, see $::env(OUT)"
