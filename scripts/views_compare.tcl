#===============================================================================
# views_compare.tcl: Liberty model against flat timing at the ports
#===============================================================================
# Usage: WRAPPER=<verilog> LIBS=<liberty files> MODEL=<liberty> SDC=<sdc>
#        FLAT=<tsv> PROJECT=<tsv> SLACKS=<tsv> OUT=<report> sta -exit views_compare.tcl
# FLAT holds the port slacks of the routed netlist under SDC, PROJECT those
# under the project SDC in the same session that wrote SDC.

source [file join [file dirname [info script]] views_ports.tcl]

#-------------------------------------------------------------------------------
# Model timing
#-------------------------------------------------------------------------------
suppress_msg 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design dpe_wrapper
read_sdc $::env(SDC)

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
set project [read_slacks $::env(PROJECT)]

set groups {
    reset  {rst_n hresetn}
    stream {s_axis_*}
    point  {pt_*}
    ahb    {h*}
    scan   {scan_* test_mode}
}
set checks {
    input  {setup hold}
    output {clock-to-output_max clock-to-output_min}
}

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

    # A smaller slack means a longer setup or hold time at an input, a longer
    # clock-to-output for setup at an output and a shorter one for hold.
    foreach check [dict get $checks $direction] flat_slack [list $flat_setup $flat_hold] \
            model_slack [list $model_setup $model_hold] sign [list 1 [expr {$direction eq "input" ? 1 : -1}]] {
        if {$flat_slack eq "-" && $model_slack eq "-"} {
            continue
        }
        if {$flat_slack eq "-" || $model_slack eq "-"} {
            lappend one_sided "$port $check (flat $flat_slack, model $model_slack)"
            continue
        }
        dict lappend differences [list $group $check] [expr {$sign * ($flat_slack - $model_slack)}]
    }
}

#-------------------------------------------------------------------------------
# Report
#-------------------------------------------------------------------------------
set out [open $::env(OUT) w]
puts $out "Model [file tail $::env(MODEL)] against the routed netlist, constraints [file tail $::env(SDC)]"
puts $out "Differences are model minus flat, in ps.\n"
puts $out [format "%-8s %-20s %6s %9s %9s %9s" group check ports min max max_abs]
foreach {group patterns} [concat $groups {other {}}] {
    foreach check {setup hold clock-to-output_max clock-to-output_min} {
        if {![dict exists $differences [list $group $check]]} {
            continue
        }
        set values [dict get $differences [list $group $check]]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $out [format "%-8s %-20s %6d %9.1f %9.1f %9.1f" $group $check [llength $values] \
            $low $high [expr {max(abs($low), abs($high))}]]
    }
}
puts $out "\nTimed on one side only: [llength $one_sided]"
foreach line $one_sided {
    puts $out "  $line"
}
puts $out "\nFlat slacks, standalone SDC against project SDC, beyond 0.5 ps:"
puts $out "  on crossings bounded without clock latency: [llength $crossings]"
foreach line $crossings {
    puts $out "    $line"
}
puts $out "  elsewhere: [llength $mismatches]"
foreach line $mismatches {
    puts $out "    $line"
}
close $out

set failures {}
if {[llength $mismatches]} {
    lappend failures "the standalone SDC times [llength $mismatches] port checks unlike the project SDC"
}
if {[llength $one_sided]} {
    lappend failures "[llength $one_sided] port checks are timed in only one of model and flat netlist"
}
if {![dict size $differences]} {
    lappend failures "no port is timed in both the model and the flat netlist"
}
if {[llength $failures]} {
    puts "comparison: FAIL, [join $failures {, }]"
    exit 1
}
puts "comparison: PASS, see $::env(OUT)"
