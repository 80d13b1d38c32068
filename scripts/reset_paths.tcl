#===============================================================================
# reset_paths.tcl: AHB reset paths into the request registers
#===============================================================================

proc verdict {pass} {
    puts [expr {$pass ? "RESET PATHS PASS" : "RESET PATHS FAIL"}]
    exit [expr {$pass ? 0 : 1}]
}

proc fail {message} {
    puts "reset_paths: $message"
    verdict 0
}

proc cell_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}

# Tie cells take the name of the flop that they serve, so a flop is told by
# its CLK and D pins and not by its name alone.
proc flops_matching {pattern} {
    set flops {}
    foreach cell [get_cells *] {
        if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]
            && [cell_pin $cell CLK] ne "" && [cell_pin $cell D] ne ""} {
            lappend flops $cell
        }
    }
    return $flops
}

proc output_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "output"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Names of the endpoint pins that the search reaches from the source
proc reached {option source endpoints} {
    set paths [find_timing_paths -unconstrained $option $source -to $endpoints \
                   -group_path_count [llength $endpoints] -endpoint_path_count 1]
    return [lsort -unique [lmap path $paths {get_full_name [$path pin]}]]
}

#-------------------------------------------------------------------------------
# Design
#-------------------------------------------------------------------------------
if {![info exists ::env(LIBS)] || ![llength $::env(LIBS)]} {
    fail "LIBS is not set"
}
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
if {($netlist eq "") == ($db_file eq "")} {
    fail "set one of NETLIST and DB"
}
set inputs [concat $::env(LIBS) $netlist $db_file]

# OpenROAD links a netlist into its database, which needs the LEF masters.
if {$netlist ne ""} {
    if {![info exists ::env(LEFS)] || ![llength $::env(LEFS)]} {
        fail "LEFS is not set, a netlist needs them"
    }
    set inputs [concat $inputs $::env(LEFS)]
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

suppress_message STA 1212
if {[catch {
    if {$netlist ne ""} {
        foreach lef $::env(LEFS) {
            read_lef $lef
        }
    }
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    if {$netlist ne ""} {
        read_verilog $netlist
        link_design dpe
    } else {
        read_db $db_file
    }
} message]} {
    fail "design not read: $message"
}
if {[ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne "dpe"} {
    fail "no linked design dpe"
}
puts "reset_paths: [llength [get_cells *]] instances in [concat $netlist $db_file]"

#-------------------------------------------------------------------------------
# Request and hold registers
#-------------------------------------------------------------------------------
set patterns {
    {^u_ahb\.req\$}
    {^u_ahb\.req_addr\[[0-9]+\]\$}
    {^u_ahb\.req_write\$}
    {^u_ahb\.req_wdata\[[0-9]+\]\$}
}
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
    set patterns [regexp -all -inline {\S+} $::env(INSTANCES)]
}

set endpoints {}
foreach pattern $patterns {
    set flops [flops_matching $pattern]
    if {![llength $flops]} {
        fail "no flop matches $pattern"
    }
    foreach flop $flops {
        set pin [cell_pin $flop D]
        lappend endpoints $pin
        set endpoint_pin([get_full_name $pin]) $pin
    }
    puts "reset_paths: pattern $pattern, flops [llength $flops]"
}

#-------------------------------------------------------------------------------
# Reset sources
#-------------------------------------------------------------------------------
set reset_port [get_ports -quiet hresetn]
if {$reset_port eq ""} {
    fail "no port hresetn"
}

set stage_outputs [output_pins [flops_matching {^u_reset_ahb\.stage\[[0-9]+\]\$}]]
if {![llength $stage_outputs]} {
    fail "no output pin of a u_reset_ahb stage flop"
}

#-------------------------------------------------------------------------------
# Control paths
#-------------------------------------------------------------------------------
# Every hold and request register loads under launch, which pending enters. A
# register that the search does not reach from pending shows a blind query,
# and a blind query would pass anything.
set controls [output_pins [flops_matching {^u_ahb\.pending\$}]]
if {![llength $controls]} {
    fail "no output pin of u_ahb.pending"
}
set control_reached {}
foreach control $controls {
    set control_reached [concat $control_reached [reached -through $control $endpoints]]
}
set blind 0
foreach endpoint $endpoints {
    if {[get_full_name $endpoint] ni $control_reached} {
        puts "reset_paths: no path from u_ahb.pending to [get_full_name $endpoint]"
        set blind 1
    }
}
if {$blind} {
    fail "the path search misses known paths"
}
puts "reset_paths: u_ahb.pending reaches all [llength $endpoints] registers"

#-------------------------------------------------------------------------------
# Reset paths
#-------------------------------------------------------------------------------
set pass 1
foreach {option source} [concat -from $reset_port {*}[lmap pin $stage_outputs {list -through $pin}]] {
    set name [get_full_name $source]
    set hits [reached $option $source $endpoints]
    puts "reset_paths: $name, registers reached [llength $hits]"
    if {![llength $hits]} {
        continue
    }
    set pass 0
    foreach hit $hits {
        puts "reset_paths: $name -> $hit"
    }
    report_checks -unconstrained $option $source -to $endpoint_pin([lindex $hits 0]) -fields {net} -digits 1
}

verdict $pass
