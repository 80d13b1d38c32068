#===============================================================================
# clock_report.tcl: clock arrival, tree cells and clock power
#===============================================================================
# Usage: DB=<odb> LIBS=<Liberty files of SS> SPEF=<SS spef> POWER=<sign-off
#        power/instances.tsv> openroad -exit clock_report.tcl
# The clock network is found by walking the nets down from the clock ports
# through buffers, inverters and clock gates, dummy loads included. Its power
# is the sum of the sign-off figures of those cells, which hold the switching
# of the clock nets.

if {![info exists ::env(POWER)] || ![file exists $::env(POWER)]} {
    puts "clock_report: FAIL, no sign-off power file (POWER)"
    exit 1
}
source [file join [file dirname [info script]] sta_setup.tcl]
set block [ord::get_db_block]

#-------------------------------------------------------------------------------
# Clock network
#-------------------------------------------------------------------------------
proc output_net {inst} {
    foreach name {Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Sign-off writes names without the escapes of the database
proc walk {net clock} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            dict lappend ::registers $clock $inst
        } elseif {[[$inst getMaster] isBlock]} {
            continue
        } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            dict set ::network [string map {\\ {}} [$inst getName]] $master
            if {[output_net $inst] ne "NULL"} {
                walk [output_net $inst] $clock
            }
        } else {
            puts "clock_report: FAIL, [$inst getName] ($master) on clock net [$net getName]"
            exit 1
        }
    }
}

set registers {}
set network {}
foreach clock {clk hclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock_report: FAIL, no clock port $clock"
        exit 1
    }
    walk [$bterm getNet] $clock
}

#-------------------------------------------------------------------------------
# Arrival at the registers, SS
#-------------------------------------------------------------------------------
# Midway between the early and late arrival, which undoes the 5% derates
foreach clock {clk hclk} {
    set values {}
    foreach inst [dict get $registers $clock] {
        set pin [get_pins "[$inst getName]/CLK"]
        lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    puts [format "%-5s mean arrival %6.1f ps, from %6.1f to %6.1f ps, %5d registers" $clock \
              [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

#-------------------------------------------------------------------------------
# Cells
#-------------------------------------------------------------------------------
set masters {}
dict for {name master} $network {
    dict incr masters $master
}
puts "clock cells [dict size $network]:"
dict for {master count} [lsort -stride 2 -index 0 $masters] {
    puts [format "  %-26s %5d" $master $count]
}
set hold 0
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        incr hold
    }
}
puts "hold cells (HB) $hold"

#-------------------------------------------------------------------------------
# Power, from the sign-off figures
#-------------------------------------------------------------------------------
set file [open $::env(POWER)]
set header [split [gets $file] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    puts "clock_report: FAIL, unexpected power header: $header"
    exit 1
}
set total 0.0
set macros 0.0
set clock 0.0
set seen {}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        puts "clock_report: FAIL, unparsed power line: $line"
        exit 1
    }
    lassign $fields name cell internal switching leakage power
    set total [expr {$total + $power}]
    if {[string match fakeram* $cell]} {
        set macros [expr {$macros + $power}]
    }
    if {[dict exists $network $name]} {
        set clock [expr {$clock + $power}]
        dict set seen $name 1
    }
}
close $file
set missing [lmap name [dict keys $network] {expr {[dict exists $seen $name] ? [continue] : $name}}]
if {[llength $missing]} {
    puts "clock_report: FAIL, [llength $missing] clock cells have no power figure, such as [lrange $missing 0 2]"
    exit 1
}
set logic [expr {$total - $macros}]
puts [format "power: cells %.3f mW, SRAM instances %.3f mW, logic %.3f mW, clock network %.3f mW (%.1f%% of logic)" \
          [expr {$total * 1e3}] [expr {$macros * 1e3}] [expr {$logic * 1e3}] [expr {$clock * 1e3}] \
          [expr {100.0 * $clock / $logic}]]
puts "clock_report: PASS"
