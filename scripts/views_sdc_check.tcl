#===============================================================================
# views_sdc_check.tcl: read-back of a standalone SDC
#===============================================================================
# Usage: SDC=<sdc> LIBS=<liberty files> NETLIST=<verilog> TOP=<module>
#        [LATE=<liberty> EARLY=<liberty>] sta -exit views_sdc_check.tcl
# NETLIST is the routed netlist, or with LATE and EARLY a wrapper around the
# models.

#-------------------------------------------------------------------------------
# Nothing outside the file
#-------------------------------------------------------------------------------
set file [open $::env(SDC)]
set number 0
set failures {}
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^\s*(source|read_sdc|include|exec|open|load|package)\M} $line]} {
        lappend failures "line $number reads another file: $line"
    }
    if {[regexp {(^|[\s\{\"])/\w} $line] || [string match {*$::env*} $line] || [string match {*-reference_pin*} $line]} {
        lappend failures "line $number refers outside the file: $line"
    }
}
close $file

#-------------------------------------------------------------------------------
# Plain OpenSTA
#-------------------------------------------------------------------------------
# Every read must pass without a warning. The Liberty note on timing groups
# from output ports (1212) concerns the ASAP7 files themselves.
suppress_msg 1212

proc read_clean {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed || [regexp -line {^(Warning|Error)} $text]} {
        lappend ::failures "$args: [string trim "$message $text"]"
    }
}

foreach lib $::env(LIBS) {
    read_clean read_liberty $lib
}
if {[info exists ::env(LATE)]} {
    read_clean read_liberty -max $::env(LATE)
    read_clean read_liberty -min $::env(EARLY)
}
read_clean read_verilog $::env(NETLIST)
read_clean link_design $::env(TOP)
read_clean read_sdc $::env(SDC)

puts "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {[llength $failures]} {
    puts "\nSDC read-back of [file tail $::env(SDC)] on $::env(TOP): FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "\nSDC read-back of [file tail $::env(SDC)] on $::env(TOP): PASS"
