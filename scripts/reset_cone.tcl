#===============================================================================
# reset_cone.tcl: AHB reset logic ahead of the request registers
#===============================================================================

yosys -import

proc verdict {pass} {
    puts [expr {$pass ? "RESET PATHS PASS" : "RESET PATHS FAIL"}]
    exit [expr {$pass ? 0 : 1}]
}

proc selected {args} {
    set listing [tee -q -s result.string select -list {*}$args]
    return [lsearch -all -inline -not [split [string trim $listing] \n] {}]
}

#-------------------------------------------------------------------------------
# Design
#-------------------------------------------------------------------------------
set rtl [expr {[info exists ::env(RTL)] && $::env(RTL) ne "" ? $::env(RTL) : "rtl"}]
set files [lsort [glob -nocomplain [file join $rtl *.v]]]
set models [lsort [glob -nocomplain [file join $rtl models *.v]]]
if {![llength $files]} {
    puts "reset_cone: no Verilog sources in $rtl"
    verdict 0
}
if {![info exists ::env(LIBS)] || ![llength $::env(LIBS)]} {
    puts "reset_cone: LIBS is not set"
    verdict 0
}
puts "reset_cone: [llength $files] sources in $rtl"

# The SRAM models and the library cells stand as black boxes, since the cone
# stops at their outputs.
set reads {}
foreach file $models {
    lappend reads [list read_verilog -lib $file]
}
foreach lib $::env(LIBS) {
    lappend reads [list read_liberty -lib $lib]
}
lappend reads [list read_verilog -sv {*}$files]

# A module missing from the sources ends Yosys at once, past any catch, so the
# hierarchy is first tried in a session of its own.
if {[catch {exec yosys -q -p "[join $reads {; }]; hierarchy -check -top dpe" 2>@1} message]} {
    puts "reset_cone: $rtl does not elaborate"
    puts [join [lsearch -all -inline [split $message \n] ERROR*] \n]
    verdict 0
}

if {[catch {
    foreach command $reads {
        yosys {*}$command
    }
    hierarchy -check -top dpe
    yosys proc
    flatten
    opt_clean
} message]} {
    puts "reset_cone: $rtl does not elaborate: $message"
    verdict 0
}

#-------------------------------------------------------------------------------
# Request and hold registers
#-------------------------------------------------------------------------------
set registers {u_ahb.req u_ahb.req_addr u_ahb.req_write u_ahb.req_wdata}
if {[info exists ::env(REGISTERS)] && $::env(REGISTERS) ne ""} {
    set registers [regexp -all -inline {\S+} $::env(REGISTERS)]
}

set pass 1
foreach register $registers {
    select -set flops_$register w:$register %a %ci1:+\[Q\] c:* %i
    if {![llength [selected @flops_$register]]} {
        puts "reset_cone: no flip-flop drives $register"
        set pass 0
    }
}
if {!$pass} {
    verdict 0
}

#-------------------------------------------------------------------------------
# Synchronizer outputs and the reset port
#-------------------------------------------------------------------------------
set stages [selected c:*u_reset_ahb.* %co1:+\[Q\] w:* %i]
if {![llength $stages]} {
    puts "reset_cone: no flip-flop output in u_reset_ahb"
    verdict 0
}
set sources [list hresetn rst_ahb {*}[lmap stage $stages {lindex [split $stage /] end}]]
foreach source $sources {
    if {![llength [selected w:$source]]} {
        puts "reset_cone: no wire $source"
        verdict 0
    }
}
puts "reset_cone: sources [join $sources {, }]"

#-------------------------------------------------------------------------------
# Cones up to the flip-flops
#-------------------------------------------------------------------------------
# Every hold and request register loads under launch, which pending enters,
# so a cone without pending means the expansion stopped short.
foreach register $registers {
    select -set cone @flops_$register %ci1:-\[CLK\] %cie*
    set clear 1
    if {![llength [selected @cone w:u_ahb.pending %a %i]]} {
        puts "reset_cone: the cone of $register does not reach u_ahb.pending"
        set clear 0
    }
    foreach source $sources {
        if {[llength [selected @cone w:$source %a %i]]} {
            puts "reset_cone: $source reaches $register without a flip-flop"
            set clear 0
        }
    }
    if {$clear} {
        puts "reset_cone: $register clear"
    }
    set pass [expr {$pass && $clear}]
}

verdict $pass
