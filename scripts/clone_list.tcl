#===============================================================================
# clone_list.tcl: flop clones with their sinks and slack
#===============================================================================
# Usage: DB=<odb> LIBS=<slow Liberty files> LIST=<file> [SPEF=<SS spef>]
#        [RUN=<name>] openroad -exit clone_list.tcl
# Sinks are counted as in fanout_report.tcl, through buffers and inverters
# to the logic behind them, with scan inputs and enables left out. Without
# a SPEF the database is taken as placed, with ideal clocks and parasitics
# estimated from placement.

proc fail {message} {
    puts "clone_list: FAIL, $message"
    exit 1
}

foreach name {DB LIBS LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set db_file   $::env(DB)
set list_file $::env(LIST)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set run       [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? $::env(RUN) : "not named"}]

#-------------------------------------------------------------------------------
# Libraries, database and parasitics
#-------------------------------------------------------------------------------
foreach file [list $db_file {*}$::env(LIBS) {*}$spef_file] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# A sign-off SPEF is written after the database it was extracted from.
if {$spef_file ne "" && [file mtime $spef_file] < [file mtime $db_file]} {
    fail "$spef_file is older than $db_file"
}

suppress_message STA 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]

if {$spef_file ne ""} {
    read_spef $spef_file
    set ::clock_tree_built 1
    set parasitics "extracted, $spef_file"
} else {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    source $flow_home/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
}

# The SPEF goes in before the SDC, because the port delays refer to the mean
# clock arrival measured when the SDC is read.
set ::SIGNOFF_MODE func
read_sdc [file join [file dirname [info script]] .. constraints dpe.sdc]
if {$spef_file ne ""} {
    set_propagated_clock [all_clocks]
}

#-------------------------------------------------------------------------------
# Sinks and slack
#-------------------------------------------------------------------------------
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc count_sinks {net depth} {
    if {$depth > 40} {
        fail "buffer tree deeper than 40 on [$net getName]"
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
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

proc flop_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    fail "[$inst getName] has no connected output"
}

# Worst setup slack of the paths that end at D or start at the output, in ps
proc flop_slack {inst} {
    set worst ""
    foreach pin_name [list D [[[flop_output $inst] getMTerm] getName]] {
        set pin [sta::find_pin "[$inst getName]/$pin_name"]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "no pin $pin_name on [$inst getName]"
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e20} {
            fail "[$inst getName]/$pin_name is not timed"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

#-------------------------------------------------------------------------------
# Clones
#-------------------------------------------------------------------------------
set rows {}
set originals {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> original_name]} {
        continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
        fail "[$inst getName] has no original $original_name"
    }
    dict set originals $original_name 1
    lappend rows [list \
        [count_sinks [[flop_output $original] getNet] 0] [count_sinks [[flop_output $inst] getNet] 0] \
        [flop_slack $original] [flop_slack $inst] $original_name [$inst getName]]
}
if {[llength $rows] == 0} {
    fail "no flop clone (<flop>_clone<N>) in $db_file"
}
set rows [lsort -dictionary -index 5 $rows]

#-------------------------------------------------------------------------------
# List
#-------------------------------------------------------------------------------
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

set lines {}
lappend lines "# Written by scripts/clone_list.tcl"
lappend lines "# database    $db_file"
lappend lines "# run         $run"
lappend lines "# timing      setup, func mode, SS Liberty, parasitics $parasitics"
lappend lines "# sinks       loads behind buffers and inverters, SI and SE left out"
lappend lines "# slack       worst of the paths ending at D or starting at the output (ps)"
lappend lines [format "# totals      %d clones of %d flops, block worst setup slack %+.1f ps" \
    [llength $rows] [dict size $originals] $worst_slack]
lappend lines ""
set width 0
foreach row $rows {
    set width [expr {max($width, [string length [lindex $row 4]])}]
}
lappend lines [string trimright [format "%-13s  %-17s" sinks "slack (ps)"]]
lappend lines [format "%-6s %-6s  %-8s %-8s  %-*s  %s" orig clone orig clone $width original clone]
foreach row $rows {
    lassign $row original_sinks clone_sinks original_slack clone_slack original_name clone_name
    lappend lines [format "%-6d %-6d  %-+8.1f %-+8.1f  %-*s  %s" \
        $original_sinks $clone_sinks $original_slack $clone_slack $width $original_name $clone_name]
}

set out [open $list_file w]
puts $out [join $lines "\n"]
close $out
puts [format "clone_list: PASS, %d clones of %d flops, listed in %s" [llength $rows] [dict size $originals] $list_file]
