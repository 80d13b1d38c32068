#===============================================================================
# views_timing.tcl: early and late Liberty models of one corner
#===============================================================================
# Usage: DB=<odb> LIBS=<liberty files> SPEF=<spef> SDC=<standalone func sdc>
#        CORNER=<name> WRAPPER=<verilog> WORK=<folder> LATE=<liberty out>
#        EARLY=<liberty out> openroad -exit views_timing.tcl

source [file join [file dirname [info script]] views_ports.tcl]

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

#-------------------------------------------------------------------------------
# Ports left to the SoC
#-------------------------------------------------------------------------------
# The scan ports are timed flat in shift, and the resets and every crossing
# are bounded by set_max_delay -ignore_clock_latency, which no arc can carry.
# The models hold no arc for these ports.
set soc_ports {scan_en test_mode scan_in* scan_out* rst_n hresetn}

# Driving cells from strong to weak, the block's own among them, and loads
set drivers {BUFx24_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set loads   {2.5 10 25 50 100}

# A sweep point pairs a data driver with a load.
if {[llength $drivers] != [llength $loads]} {
    error "views_timing: [llength $drivers] drivers against [llength $loads] loads"
}

# Every arc is written this much more pessimistic than the flat timing at its
# sweep point, so that interpolation between the points stays on the safe side.
set guard 1.0

#-------------------------------------------------------------------------------
# Constraints without port delays, drivers, loads and uncertainty
#-------------------------------------------------------------------------------
# The arcs leave the clock uncertainty to the SoC and keep the derates and
# exceptions of the block.
set standalone_sdc $::env(SDC)
set file [open $standalone_sdc]
set lines [split [read $file] \n]
close $file

set port_clocks {}
set kept {}
foreach line $lines {
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> clock port]} {
            error "views_timing: unparsed port delay: $line"
        }
        dict set port_clocks $port $clock 1
        continue
    }
    if {[regexp {^(set_driving_cell|set_load|set_clock_uncertainty|set_input_transition) } $line]} {
        continue
    }
    lappend kept $line
}
set work_sdc $::env(WORK)/model.sdc
set file [open $work_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $work_sdc

set periods {}
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}

#-------------------------------------------------------------------------------
# Ports and their clocks
#-------------------------------------------------------------------------------
proc soc_port {name} {
    foreach pattern $::soc_ports {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set clock_ports [lsort [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set inputs  {}
set outputs {}
set port_clock {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [soc_port $name]} {
        continue
    }
    if {![dict exists $port_clocks $name]} {
        error "views_timing: $name has no port delay in $standalone_sdc"
    }
    set clocks [dict keys [dict get $port_clocks $name]]
    if {[llength $clocks] != 1} {
        error "views_timing: $name is timed against [llength $clocks] clocks"
    }
    dict set port_clock $name [lindex $clocks 0]
    if {[get_property $port direction] eq "input"} {
        lappend inputs $name
        set_input_delay 0 -clock [lindex $clocks 0] [get_ports $name]
    } else {
        lappend outputs $name
        set_output_delay 0 -clock [lindex $clocks 0] [get_ports $name]
    }
}
puts "views_timing: [llength $inputs] inputs and [llength $outputs] outputs modelled"

# Input and load sweeps share a timing update, which holds only while no
# input reaches an output through logic alone.
if {[llength [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs]]]} {
    error "views_timing: an input reaches an output without a register"
}

#-------------------------------------------------------------------------------
# Liberty
#-------------------------------------------------------------------------------
# Closing the pipe early stops zcat, so only the text read counts.
set channel [open "|zcat -f [lindex $::env(LIBS) 0]"]
set nominal [read $channel 20000]
catch {close $channel}
foreach key {nom_process nom_temperature nom_voltage} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $nominal -> value]} {
        error "views_timing: no $key in [lindex $::env(LIBS) 0]"
    }
    set library($key) $value
}

# Points of one table axis: groups of sweep indices, in the order of their
# slews at a model pin. Drivers into a small pin can give slews within a
# picosecond of each other, in either order, so such points are merged, at
# their mean slew, into their most pessimistic value.
proc slew_axis {name edge analysis} {
    set key   [expr {$analysis eq "early" ? "slew_min" : "slew_max"}]
    set slews [lmap driver $::drivers {lumped $driver $name $edge $key}]
    set groups {}
    set group  {}
    foreach index [lsort -real -indices $slews] {
        if {[llength $group] && [lindex $slews $index] - [lindex $slews [lindex $group 0]] < 1.0} {
            lappend group $index
            continue
        }
        if {[llength $group]} {
            lappend groups $group
        }
        set group [list $index]
    }
    lappend groups $group

    set points {}
    foreach group $groups {
        set sum 0.0
        foreach index $group {
            set sum [expr {$sum + [lindex $slews $index]}]
        }
        lappend points [expr {$sum / [llength $group]}] $group
    }
    return $points
}

proc load_axis {} {
    set points {}
    set index 0
    foreach load $::loads {
        lappend points $load [list $index]
        incr index
    }
    return $points
}

proc index_text {values} {
    return "\"[join [lmap value $values {format %.3f $value}] {, }]\""
}

# One table over the sweep, whose values run over the clock drivers and, in
# each, over the data drivers or loads. Sense "max" keeps the largest value of
# merged points, "min" the smallest.
proc table_text {group template rows columns values sense} {
    set count [llength $::loads]
    set lines {}
    foreach {row_slew row_group} $rows {
        set items {}
        foreach {column_point column_group} $columns {
            set merged {}
            foreach row $row_group {
                foreach column $column_group {
                    lappend merged [lindex $values [expr {$row * $count + $column}]]
                }
            }
            lappend items [tcl::mathfunc::$sense {*}$merged]
        }
        lappend lines [index_text $items]
    }
    return [join [list \
        "          $group ($template) \{" \
        "            index_1 ([index_text [dict keys $rows]]) ;" \
        "            index_2 ([index_text [dict keys $columns]]) ;" \
        "            values ([join $lines ", \\\n                    "]) ;" \
        "          \}"] \n]
}

# Values of an arc, or "" where some sweep point found no path
proc arc_values {name kind edge offset} {
    set values [dict get $::arcs [list $name $kind $edge]]
    if {"-" in $values} {
        if {[llength [lsearch -all -exact $values -]] != [llength $values]} {
            error "views_timing: $name $kind $edge has a path at some sweep points only"
        }
        return ""
    }
    return [lmap value $values {expr {$value + $offset}}]
}

# A pin of the model. The "pins" model has the pins and zero checks alone,
# for the driver delays.
proc pin_group {out name direction analysis} {
    puts $out "      pin (\"$name\") {"
    puts $out "        direction : $direction ;"
    if {$name in $::clock_ports} {
        puts $out "        clock : true ;"
    }
    if {$direction eq "input"} {
        set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
        set capacitance [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
        puts $out [format "        capacitance : %.4f ;" $capacitance]
    }

    if {$name in $::clock_ports && $analysis ne "pins"} {
        foreach {type key} {min_clock_tree_path min max_clock_tree_path max} {
            puts $out "        timing () {"
            puts $out "          timing_type : $type ;"
            puts $out "          timing_sense : positive_unate ;"
            puts $out [format "          cell_rise (scalar) { values (\"%.3f\") ; }" [dict get $::tree $name $key]]
            puts $out "        }"
        }
    }

    if {$name in $::inputs} {
        set clock [get_full_name [get_property [get_clocks [dict get $::port_clock $name]] sources]]
        foreach check {setup hold} {
            set tables {}
            foreach edge {rise fall} {
                if {$analysis eq "pins"} {
                    lappend tables "          ${edge}_constraint (scalar) { values (\"0\") ; }"
                    continue
                }
                set values [arc_values $name $check $edge $::guard]
                if {$values ne ""} {
                    lappend tables [table_text ${edge}_constraint check_template \
                        [slew_axis $clock rise $analysis] [slew_axis $name $edge $analysis] $values max]
                }
            }
            if {[llength $tables]} {
                puts $out "        timing () {"
                puts $out "          related_pin : \"$clock\" ;"
                puts $out "          timing_type : ${check}_rising ;"
                puts $out [join $tables \n]
                puts $out "        }"
            }
        }
    }

    if {$name in $::outputs && $analysis ne "pins"} {
        set clock [get_full_name [get_property [get_clocks [dict get $::port_clock $name]] sources]]
        set offset [expr {$analysis eq "late" ? $::guard : -$::guard}]
        set clock_axis [slew_axis $clock rise $analysis]
        set sense      [expr {$analysis eq "late" ? "max" : "min"}]
        set tables {}
        foreach edge {rise fall} {
            set delays [arc_values $name $analysis $edge $offset]
            if {$delays ne ""} {
                lappend tables [table_text cell_$edge delay_template $clock_axis [load_axis] $delays $sense]
                lappend tables [table_text ${edge}_transition delay_template $clock_axis [load_axis] \
                    [arc_values $name ${analysis}_slew $edge 0] $sense]
            }
        }
        if {[llength $tables]} {
            puts $out "        timing () {"
            puts $out "          related_pin : \"$clock\" ;"
            puts $out "          timing_type : rising_edge ;"
            puts $out "          timing_sense : non_unate ;"
            puts $out [join $tables \n]
            puts $out "        }"
        }
    }
    puts $out "      }"
}

# Area of the cells with a timing view, as the SoC's tools sum it
set areas {}
foreach lib_cell [get_lib_cells */*] {
    dict set areas [get_name $lib_cell] [get_property $lib_cell area]
}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $areas $master]} {
        set area [expr {$area + [dict get $areas $master]}]
    }
}

proc write_model {file analysis} {
    global library
    set out [open $file w]
    set name [file rootname [file tail $file]]
    puts $out "/* $name: dpe, func mode, $::env(CORNER) corner, $analysis analysis."
    puts $out "   Written by scripts/views_timing.tcl from flat timing of"
    puts $out "   $::env(DB) with the parasitics of $::env(SPEF)"
    puts $out "   and the derates of [file tail $::standalone_sdc], without clock uncertainty. */"
    puts $out "library ($name) {"
    puts $out "  delay_model : table_lookup ;"
    puts $out "  time_unit : \"1ps\" ;"
    puts $out "  voltage_unit : \"1V\" ;"
    puts $out "  current_unit : \"1mA\" ;"
    puts $out "  pulling_resistance_unit : \"1kohm\" ;"
    puts $out "  leakage_power_unit : \"1pW\" ;"
    puts $out "  capacitive_load_unit (1, ff) ;"
    foreach edge {rise fall} {
        puts $out "  input_threshold_pct_$edge : 50 ;"
        puts $out "  output_threshold_pct_$edge : 50 ;"
        puts $out "  slew_lower_threshold_pct_$edge : 10 ;"
        puts $out "  slew_upper_threshold_pct_$edge : 90 ;"
    }
    puts $out "  slew_derate_from_library : 1.0 ;"
    foreach key {nom_process nom_temperature nom_voltage} {
        puts $out "  $key : $library($key) ;"
    }
    # Each table gives its own indices: the slews at its pins over the drivers.
    set points [join [lrange {1 2 3 4 5 6 7 8 9} 0 [expr {[llength $::drivers] - 1}]] {, }]
    puts $out "  lu_table_template (check_template) {"
    puts $out "    variable_1 : related_pin_transition ;"
    puts $out "    variable_2 : constrained_pin_transition ;"
    puts $out "    index_1 (\"$points\") ;"
    puts $out "    index_2 (\"$points\") ;"
    puts $out "  }"
    puts $out "  lu_table_template (delay_template) {"
    puts $out "    variable_1 : input_net_transition ;"
    puts $out "    variable_2 : total_output_net_capacitance ;"
    puts $out "    index_1 (\"$points\") ;"
    puts $out "    index_2 (\"[join $::loads {, }]\") ;"
    puts $out "  }"

    # Buses and single pins
    set buses {}
    set singles {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set port_name [get_full_name $port]
        if {[regexp {^(\w+)\[(\d+)\]$} $port_name -> base index]} {
            dict lappend buses $base $index
        } else {
            lappend singles $port_name
        }
    }
    dict for {base indices} $buses {
        set high [tcl::mathfunc::max {*}$indices]
        set low  [tcl::mathfunc::min {*}$indices]
        puts $out "  type (${base}_bus) {"
        puts $out "    base_type : array ;"
        puts $out "    data_type : bit ;"
        puts $out "    bit_width : [expr {$high - $low + 1}] ;"
        puts $out "    bit_from : $high ;"
        puts $out "    bit_to : $low ;"
        puts $out "  }"
    }

    puts $out "  cell (dpe) {"
    puts $out [format "    area : %.3f ;" $::area]
    puts $out "    is_macro_cell : true ;"
    foreach port_name [lsort $singles] {
        set direction [get_property [get_ports $port_name] direction]
        pin_group $out $port_name $direction $analysis
    }
    dict for {base indices} $buses {
        set direction [get_property [get_ports "$base\[[lindex $indices 0]\]"] direction]
        puts $out "    bus ($base) {"
        puts $out "      bus_type : ${base}_bus ;"
        puts $out "      direction : $direction ;"
        foreach index [lsort -integer -decreasing $indices] {
            pin_group $out "$base\[$index\]" $direction $analysis
        }
        puts $out "    }"
    }
    puts $out "  }"
    puts $out "}"
    close $out
}

#-------------------------------------------------------------------------------
# Driver delays at the model pins
#-------------------------------------------------------------------------------
# The block's port nets are resistive, so a driver is slower into them than
# into the lumped pin capacitance that a top-level timer sees at the model.
# Each arc therefore counts from the driver's input, less the driver delay
# into the lumped pin that views_drivers.tcl measures on a model of pins
# alone, and its table is indexed by the slew there.
set file [open $work_sdc a]
foreach name $inputs {
    puts $file "set_input_delay 0 -clock \[get_clocks {[dict get $port_clock $name]}\] \[get_ports {$name}\]"
}
close $file

set ::env(PINS)    $::env(WORK)/pins.lib
set ::env(SDC)     $work_sdc
set ::env(DRIVERS) $drivers
set ::env(PORTS)   [concat $clock_ports $inputs]
set ::env(OUT)     $::env(WORK)/drivers.tsv
write_model $::env(PINS) pins
exec sta -no_init -no_splash -exit [file join [file dirname [info script]] views_drivers.tcl] \
    >& $::env(WORK)/drivers.log

set lumped {}
set file [open $::env(OUT)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] driver name edge late early slew_max slew_min
    dict set lumped $driver $name $edge [dict create late $late early $early slew_max $slew_max slew_min $slew_min]
}
close $file
foreach driver $drivers {
    foreach name [concat $clock_ports $inputs] {
        foreach edge [expr {$name in $clock_ports ? "rise" : "rise fall"}] {
            if {![dict exists $lumped $driver $name $edge]} {
                error "views_timing: no driver delay for $name $edge with $driver"
            }
        }
    }
}

#-------------------------------------------------------------------------------
# Sweep
#-------------------------------------------------------------------------------
proc lumped {driver name edge key} {
    return [dict get $::lumped $driver $name $edge $key]
}

set arcs {}
foreach clock_driver $drivers {
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports $clock_ports]
    foreach data_driver $drivers load $loads {
        # Once the timer has reduced a net's parasitics, it keeps them through
        # a later set_load, so the SPEF is read again at each point.
        set_driving_cell -lib_cell $data_driver -pin Y [get_ports $inputs]
        set_load $load [get_ports $outputs]
        read_spef $::env(SPEF)

        foreach name $inputs {
            set clock  [dict get $port_clock $name]
            set period [dict get $periods $clock]
            set source [get_full_name [get_property [get_clocks $clock] sources]]
            set clock_early [lumped $clock_driver $source rise early]
            set clock_late  [lumped $clock_driver $source rise late]
            foreach edge {rise fall} {
                set setup [worst_slack -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay max]
                set hold  [worst_slack -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay min]
                set data_late  [lumped $data_driver $name $edge late]
                set data_early [lumped $data_driver $name $edge early]
                dict lappend arcs [list $name setup $edge] \
                    [expr {$setup eq "-" ? "-" : $period - $setup + $clock_early - $data_late}]
                dict lappend arcs [list $name hold $edge] \
                    [expr {$hold eq "-" ? "-" : -$hold + $data_early - $clock_late}]
            }
        }

        foreach name $outputs {
            set clock  [dict get $port_clock $name]
            set period [dict get $periods $clock]
            set source [get_full_name [get_property [get_clocks $clock] sources]]
            set port   [get_ports $name]
            foreach edge {rise fall} {
                set late  [worst_slack -from [get_clocks $clock] -${edge}_to $port -path_delay max]
                set early [worst_slack -from [get_clocks $clock] -${edge}_to $port -path_delay min]
                dict lappend arcs [list $name late $edge] \
                    [expr {$late eq "-" ? "-" : $period - $late - [lumped $clock_driver $source rise late]}]
                dict lappend arcs [list $name early $edge] \
                    [expr {$early eq "-" ? "-" : $early - [lumped $clock_driver $source rise early]}]
                dict lappend arcs [list $name late_slew $edge]  [get_property $port slew_max_$edge]
                dict lappend arcs [list $name early_slew $edge] [get_property $port slew_min_$edge]
            }
        }
    }
    puts "views_timing: clock driver $clock_driver done"
}

# Clock tree paths of the rising edge with the block's own driver, for the
# SoC's tree builder
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $clock_ports]
read_spef $::env(SPEF)
set tree {}
foreach clock [all_clocks] {
    set name [get_full_name [get_property $clock sources]]
    set early {}
    set late  {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
    }
    dict set tree $name min [expr {[tcl::mathfunc::min {*}$early] - [lumped BUFx2_ASAP7_75t_R $name rise early]}]
    dict set tree $name max [expr {[tcl::mathfunc::max {*}$late] - [lumped BUFx2_ASAP7_75t_R $name rise late]}]
}

write_model $::env(LATE) late
write_model $::env(EARLY) early
puts "views_timing: wrote $::env(LATE) and $::env(EARLY)"
