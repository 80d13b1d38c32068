#===============================================================================
# eco_route.tcl: detailed route of the dpe ECO nets, fill
#===============================================================================

set script     [file normalize [info script]]
set pins_file  $::env(RESULTS_DIR)/eco_access_pins.txt
set nets_file  $::env(RESULTS_DIR)/eco_violation_nets.txt
set max_rounds 3
set max_iterations 8

#-------------------------------------------------------------------------------
# Rounds
#-------------------------------------------------------------------------------
# The detailed router can stop with DRT-1231 on a pin of a net that the ECO
# did not touch, or end with spacing violations against the kept wires of a
# neighbour of a new or resized cell, which it cannot move. Each round runs in
# a session of its own, and in the next round the nets of such pins and
# violations lose their wires and are routed with the rest.
if {[file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
    puts "eco_route: no edit, nothing to route"
    exit 0
}
if {![info exists ::env(ECO_ROUTE_ROUND)]} {
    file delete $pins_file $nets_file
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set log $::env(LOG_DIR)/6_eco_route_$round.log
        set ::env(ECO_ROUTE_ROUND) $round
        set failed [catch {
            exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >& $log
        }]
        set channel [open $log]
        set text [read $channel]
        close $channel
        foreach line [split $text \n] {
            if {[regexp {^eco_route:|DRT-0195|Completing 100%|DRT-0199|DRT-1231|ERROR|Error|Elapsed} $line]} {
                puts $line
            }
        }
        if {!$failed} {
            exit 0
        }
        if {[regexp {eco_route: \d+ router violations on (\d+) nets} $text -> count]} {
            puts "eco_route: round $round ended with violations on $count nets"
            continue
        }
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {$pins eq ""} {
            error "eco_route: round $round failed, see $log"
        }
        set channel [open $pins_file a]
        foreach {match pin} $pins {
            puts $channel $pin
        }
        close $channel
        puts "eco_route: round $round stopped on [expr {[llength $pins] / 2}] pins without access"
    }
    error "eco_route: no route after $max_rounds rounds"
}

#-------------------------------------------------------------------------------
# Nets to route
#-------------------------------------------------------------------------------
proc bloated_bbox {boxes margin} {
    set first [lindex $boxes 0]
    set x_low  [$first xMin]
    set y_low  [$first yMin]
    set x_high [$first xMax]
    set y_high [$first yMax]
    foreach box $boxes {
        set x_low  [expr {min($x_low, [$box xMin])}]
        set y_low  [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
    return [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
                 [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
}

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
set block [ord::get_db_block]

# Lines of a list file of an earlier round, none if the file is absent
proc list_lines {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# Destroys the wires of a net, so that this round routes it again
proc reroute_net {net reason} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco_route: [$net getName] rerouted $reason"
    }
}

foreach pin [list_lines $pins_file] {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco_route: no instance for pin $pin"
    }
    reroute_net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] "for pin $pin"
}
foreach name [lsort -unique [list_lines $nets_file]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    reroute_net $net "for a violation"
}

# The tree's non-default rule is taken off every net for the ECO route. With
# it, the router held the kept wires of the clock nets to the rule's double
# spacing and ended each round on spacing violations of clock nets, 23 of 26
# nets in the first round and most of 49 in the second (run R6E). Sign-off
# holds those nets to the LEF's spacing.
set rule_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rule_nets
    }
}
puts "eco_route: non-default rule taken off $rule_nets nets"

# A net that keeps its wires also loses its guides, so that track assignment
# and the router leave it alone.
set margin  [expr {10 * [$block getDbUnitsPerMicron]}]
set regions {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set boxes [lmap guide [$net getGuides] {$guide getBox}]
        if {$boxes eq ""} {
            error "eco_route: [$net getName] has neither wires nor guides"
        }
        lappend regions [bloated_bbox $boxes $margin]
    }
}
puts "eco_route: [llength $regions] nets to route in round $::env(ECO_ROUTE_ROUND)"

# Wires away from the ECO
# The router builds every tile of the die in its first pass, whatever the
# number of nets to route. The wires of nets whose pins lie more than the
# margin from every net to route are taken off for the route and put back
# after it, so that those tiles hold no nets.
set parked {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
                      [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {$boxes eq ""} {
        continue
    }
    lassign [bloated_bbox $boxes 0] x_low y_low x_high y_high
    set near 0
    foreach region $regions {
        lassign $region region_x_low region_y_low region_x_high region_y_high
        if {$x_low <= $region_x_high && $x_high >= $region_x_low
            && $y_low <= $region_y_high && $y_high >= $region_y_low} {
            set near 1
            break
        }
    }
    if {!$near} {
        $wire detach
        lappend parked $net $wire
    }
}
puts "eco_route: [expr {[llength $parked] / 2}] nets off the route"

#-------------------------------------------------------------------------------
# Detailed route
#-------------------------------------------------------------------------------
set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $max_iterations -verbose 1

if {![file exists $drc_report]} {
    error "eco_route: no router report"
}
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations > 0} {
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco_route: no net $name in $drc_report"
        }
        if {![$net isSpecial]} {
            dict set names [$net getName] 1
        }
    }
    if {![dict size $names]} {
        error "eco_route: $violations router violations on supply nets alone, see $drc_report"
    }
    set channel [open $nets_file a]
    puts $channel [join [dict keys $names] \n]
    close $channel
    puts "eco_route: $violations router violations on [dict size $names] nets, see $drc_report"
    exit 1
}

foreach {net wire} $parked {
    if {[$net getWire] ne "NULL"} {
        error "eco_route: [$net getName] was routed while off the route"
    }
    $wire attach $net
}

#-------------------------------------------------------------------------------
# Fill and checks
#-------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        error "eco_route: [$net getName] has no wires"
    }
}
puts "eco_route: every net routed, no router violation"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
