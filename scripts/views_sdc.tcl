#===============================================================================
# views_sdc.tcl: standalone SDC of one mode and corner
#===============================================================================
# Usage: DB=<odb> LIBS=<liberty files> SPEF=<spef> SDC=<constraints> MODE=<mode>
#        CORNER=<name> OUT=<sdc> SLACKS=<tsv> openroad -exit views_sdc.tcl

source [file join [file dirname [info script]] views_ports.tcl]

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

set ::SIGNOFF_MODE    $::env(MODE)
set ::clock_tree_built 1
source $::env(SDC)

#-------------------------------------------------------------------------------
# Budgets against the clock at the port
#-------------------------------------------------------------------------------
# The project SDC counts each port budget from a register clock pin near the
# mean arrival (-reference_pin). The timer adds that pin's late arrival to a
# -max delay and its early arrival to a -min delay, and an output delay takes
# the arrival off. The same sums are written here as plain numbers.
set raw_file $::env(OUT).raw
write_sdc -no_timestamp -digits 4 $raw_file
set raw [open $raw_file]
set lines [split [read $raw] \n]
close $raw

set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$}
set resolved {}
set references {}
foreach line $lines {
    if {[string match "current_design *" $line]} {
        continue
    }
    if {![regexp $pattern $line -> command direction value middle pin rest]} {
        lappend resolved $line
        continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock]} {
        error "no clock in: $line"
    }
    if {[string match "* -max *" " $middle $rest "]} {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
    } elseif {[string match "* -min *" " $middle $rest "]} {
        set arrival [get_property [get_pins $pin] arrival_min_rise]
    } else {
        error "neither -max nor -min in: $line"
    }
    if {![string is double -strict $arrival]} {
        error "no clock arrival at $pin"
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    lappend resolved [format "%s %.4f %s%s" $command [expr {$value + $sign * $arrival}] $middle $rest]
    dict set references $clock $pin 1
}

#-------------------------------------------------------------------------------
# Header and file
#-------------------------------------------------------------------------------
set header [list \
    "#===============================================================================" \
    "# [file tail $::env(OUT)]: dpe constraints, $::env(MODE) mode, $::env(CORNER) corner" \
    "#===============================================================================" \
    "# Written by scripts/views_sdc.tcl from $::env(SDC) on" \
    "# $::env(DB)" \
    "# with the parasitics of $::env(SPEF)." \
    "#" \
    "# The port budgets of the block count from the mean clock arrival at its" \
    "# registers. Here they count from the clock edge at the port, with the" \
    "# arrival at the register nearest the mean added to input delays and taken" \
    "# off output delays, late for -max and early for -min (ps):" \
    "#" \
    [format "#   %-6s %8s %8s %8s  %s" clock mean early late register]]
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late  [get_property [get_pins $pin] arrival_max_rise]
        lappend header [format "#   %-6s %8.1f %8.1f %8.1f  %s" $clock [mean_clock_arrival $clock] $early $late $pin]
    }
}
lappend header \
    "#" \
    "# Note that the project SDC leaves the arrival out of an output delay on" \
    "# paths under set_max_delay -ignore_clock_latency (the crossings between clk" \
    "# and hclk), which a plain number cannot do. On such a path an output gets" \
    "# more time here, by the late arrival."

set out [open $::env(OUT) w]
puts $out [join [concat $header $resolved] \n]
close $out
file delete $raw_file

#-------------------------------------------------------------------------------
# Port slacks under the project SDC
#-------------------------------------------------------------------------------
write_port_slacks $::env(SLACKS)
