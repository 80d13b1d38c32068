#===============================================================================
# eco_apply.tcl: edits and placement on the routed dpe database
#===============================================================================

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read. Read before the parasitics, it put scan_in[10] of R12 10 ps
# late and hid a hold miss of 2.1 ps at SS, so the SDC is read again between
# two reads of the SPEF, as sign-off reads them.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
read_sdc $::env(RESULTS_DIR)/eco_start.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}

puts "eco_apply: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold repair is decided here, on extracted timing, because the nets that the
# edits make time as wire loads and read a few ps short of hold.
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]

# Scan ports that meet a flop with no buffer
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_* [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isSequential]} {
        lappend bare_ports $bterm
    }
}

# Port registers clocked too early, from scripts/port_skew.tcl at SS
set early_registers {}
set early_file $::env(RESULTS_DIR)/eco_early_ports.txt
if {![file exists $early_file]} {
    error "eco_apply: $early_file is missing"
}
set channel [open $early_file]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+) (-[0-9.]+)$} $line -> name skew]} {
        error "eco_apply: cannot read '$line' in $early_file"
    }
    lappend early_registers $name $skew
}
close $channel

# Pins over their Liberty slew limit at any corner, from the timer's report.
# A line of the report that is neither a header nor a violation stops the ECO.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^(Pin\s+Limit|-+$|Scene|Corner)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "eco_apply: cannot read '$line' in the slew report"
        }
        lappend pins $pin
    }
    return $pins
}

# Drivers of the nets that hold those pins
proc slew_drivers {pins} {
    set drivers {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "eco_apply: no pin $name"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            dict set drivers [$inst getName] $inst
        }
    }
    return [dict values $drivers]
}

set slew_pins [slew_violators]
set slew_cells [slew_drivers $slew_pins]
foreach inst $slew_cells {
    puts "eco_apply: [llength $slew_pins] pins over the slew limit, driver [$inst getName]"
}

# With timing met, every port buffered, every port register near the mean
# clock arrival and no slew over its limit, the routed database goes on as it is
if {!$hold_miss && [sta::worst_slack_cmd max] >= 0 && ![llength $bare_ports]
    && ![llength $early_registers] && ![llength $slew_pins]} {
    puts "eco_apply: timing met at every corner, every scan port buffered, no early port register and no slew over its limit, no edit"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit 0
}

#-------------------------------------------------------------------------------
# Edits
#-------------------------------------------------------------------------------
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The global router must be open while cells change master, or its callback
# crashes. It drops the wires of every net that it marks, on threshold-voltage
# twins too, so those nets are routed again with the rest.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Port buffers
set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
foreach bterm $bare_ports {
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    set x [expr {double(min(max([$pin xMin], [$core xMin]), [$core xMax])) / $dbu}]
    set y [expr {double(min(max([$pin yMin], [$core yMin]), [$core yMax])) / $dbu}]
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -location [list $x $y] -buffer_name port_buffer_$name
    puts "eco_apply: port buffer on [$bterm getName]"
}

# Clock delay at early port registers
# Each BUFx2 adds about 20 ps at SS to a single clock pin, and the register is
# brought to within about 30 ps of the mean.
set skew_buffers 0
foreach {name skew} $early_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_apply: no register $name"
    }
    lassign [$inst getLocation] x y
    set count [expr {max(1, int(ceil((-$skew - 30.0) / 20.0)))}]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_skew_buffer_$skew_buffers -net_name eco_skew_net_$skew_buffers
        [[$inst findITerm CLK] getNet] setSigType CLOCK
        incr skew_buffers
    }
    puts "eco_apply: $name clocked [format %.1f [expr {-$skew}]] ps early, $count clock buffers"
}
if {$skew_buffers} {
    set hold_miss 1
}

# Slew: the driver of a net over the limit takes its low-Vt twin, which has the
# same footprint. A slew still over the limit after that stops the ECO.
foreach inst $slew_cells {
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_L twin]} {
        error "eco_apply: slew driver [$inst getName] is [$master getName], which has no low-Vt twin here"
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "eco_apply: [$inst getName] [$master getName] -> $twin for slew"
}
if {[llength $slew_cells]} {
    set left [slew_violators]
    if {[llength $left]} {
        error "eco_apply: [llength $left] pins still over the slew limit, first [lindex $left 0]"
    }
    if {[sta::worst_slack_cmd min] < 0} {
        set hold_miss 1
    }
}

# Setup by threshold voltage and size
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -sequence vt_swap,sizeup -setup_margin 2 -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Hold only where an endpoint misses
if {$hold_miss} {
    repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
}

puts "eco_apply: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

#-------------------------------------------------------------------------------
# Legalization of the changed cells
#-------------------------------------------------------------------------------
# Every cell that the edits left alone is LOCKED, so that the legalizer moves
# only new and resized cells and keeps the wires of the rest valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]
        || [lindex [dict get $start $name] 1] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [$inst getLocation]
        && [lsearch -exact $changed $inst] < 0} {
        error "eco_apply: [$inst getName] moved but was not changed"
    }
}
puts "eco_apply: [llength $changed] cells new or changed"

#-------------------------------------------------------------------------------
# Incremental global route
#-------------------------------------------------------------------------------
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# The router has also dropped the wires of any net it marked itself
set unrouted [open $::env(RESULTS_DIR)/eco_nets.txt w]
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getGuides]] == 0} {
            error "eco_apply: [$net getName] has neither wires nor guides"
        }
        puts $unrouted [$net getName]
        incr count
    }
}
close $unrouted
puts "eco_apply: [dict size $touched] nets touched, $count nets to route"

orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
