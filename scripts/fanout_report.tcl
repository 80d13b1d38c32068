#===============================================================================
# fanout_report.tcl: functional sinks of every flop output
#===============================================================================
# Usage: DB=<odb> [LIMIT=32] [REPORT=<file>] [CLONES=<clone list>]
#        openroad -exit fanout_report.tcl
# Sinks are counted through buffers and inverters, so a buffered net counts
# every load behind its tree. Scan inputs (SI) and test enables (SE) are not
# functional loads and are left out, and so are clock gates, whose outputs
# are clocks.

set db_file $::env(DB)
set limit   [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 32}]
set report  [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set clones  [expr {[info exists ::env(CLONES)] ? $::env(CLONES) : ""}]

if {![file exists $db_file]} {
    puts "fanout_report: missing database $db_file"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc count_sinks {net depth} {
    if {$depth > 40} {
        error "buffer tree deeper than 40 on [$net getName]"
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin in {SI SE}} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    incr sinks [count_sinks [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            incr sinks
        }
    }
    incr sinks [llength [$net getBTerms]]
    return $sinks
}

#-------------------------------------------------------------------------------
# Count
#-------------------------------------------------------------------------------
set rows {}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    incr flops
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend rows [list [count_sinks $net 0] [$inst getName] [$master getName]]
    }
}

if {$flops == 0} {
    puts "fanout_report: no flops found in $db_file"
    exit 1
}

set rows [lsort -integer -decreasing -index 0 $rows]

#-------------------------------------------------------------------------------
# Clone list
#-------------------------------------------------------------------------------
# The list from scripts/clone_list.tcl must name this database and exactly the
# clones in it.
set block_clones {}
foreach inst [$block getInsts] {
    if {[regexp {_clone[0-9]+$} [$inst getName]]} {
        lappend block_clones [$inst getName]
    }
}
set block_clones [lsort $block_clones]

if {$clones ne ""} {
    if {![file exists $clones]} {
        puts "fanout_report: FAIL, missing clone list $clones"
        exit 1
    }
    set listed {}
    set listed_db ""
    set file [open $clones]
    while {[gets $file line] >= 0} {
        if {[regexp {^# database\s+(\S+)} $line -> listed_db]} {
            continue
        }
        if {[regexp {^[0-9]+\s+[0-9]+\s+\S+\s+\S+\s+\S+\s+(\S+_clone[0-9]+)$} $line -> name]} {
            lappend listed $name
        }
    }
    close $file
    if {[file normalize $listed_db] ne [file normalize $db_file]} {
        puts "fanout_report: FAIL, $clones lists the clones of '$listed_db', not of $db_file"
        exit 1
    }
    set unlisted [lmap name $block_clones { if {$name in $listed} continue; set name }]
    set stale    [lmap name $listed { if {$name in $block_clones} continue; set name }]
    if {[llength $unlisted] > 0 || [llength $stale] > 0} {
        puts "fanout_report: FAIL, $clones misses [llength $unlisted] clones of the database\
              ([join [lrange $unlisted 0 2] {, }]) and lists [llength $stale] that it lacks\
              ([join [lrange $stale 0 2] {, }])"
        exit 1
    }
    set clone_line "clones [llength $block_clones], listed in $clones"
} else {
    set clone_line "clones [llength $block_clones], no clone list named"
}

#-------------------------------------------------------------------------------
# Report
#-------------------------------------------------------------------------------
set lines {}
lappend lines [format "%-8s %-24s %s" sinks master flop]
foreach row [lrange $rows 0 29] {
    lassign $row sinks name master
    lappend lines [format "%-8d %-24s %s" $sinks $master $name]
}
set worst [lindex $rows 0 0]
set violations 0
foreach row $rows {
    if {[lindex $row 0] > $limit} {
        incr violations
    }
}
lappend lines ""
lappend lines "flops $flops, worst fanout $worst, limit $limit, over the limit $violations"
lappend lines $clone_line

if {$report ne ""} {
    set out [open $report w]
    puts $out [join $lines "\n"]
    close $out
}
puts [join $lines "\n"]

if {$violations > 0} {
    puts "fanout_report: FAIL, $violations flop outputs drive more than $limit sinks"
    exit 1
}
puts "fanout_report: PASS"
