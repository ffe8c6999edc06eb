set ::clock_tree_built 1
source flow/load.tcl
switch $::env(CLOCK_REPORT_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
}

set block [ord::get_db_block]
set scenes [lmap scene [sta::scenes] { $scene name }]
set out [open $::env(CLOCK_REPORT_FILE) w]
proc line {text} {
    puts $::out $text
    puts $text
}

# arrival of a rising clock edge at a pin, midway between early and late, for each scene
proc arrival {pin clock} {
    set head "($clock ^) r "
    set found {}
    foreach scene $::scenes {
        with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend found [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc stats {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# registers on port paths, with the test controls held as in the functional mode
set quiet $::env(CLOCK_REPORT_QUIET_PORTS)
foreach clock [all_clocks] {
    lappend quiet [get_name [lindex [get_property $clock sources] 0]]
}
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $quiet} { lappend inputs $port }
}
set port_registers {}
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {[get_name $inst] eq ""} continue
    dict set port_registers [get_full_name $inst] 1
}

line "clock tree at $::env(CLOCK_REPORT_STAGE), parasitics from $::env(CLOCK_REPORT_PARASITICS), times in ns"
line "arrival is midway between early and late, scenes in the order [join $::env(CORNERS) {, }]"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set clock_output 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $output]} { set clock_output 1 }
        }
        if {$clock_output} continue
        set times [arrival $pin $name]
        if {[llength $times] != [llength $scenes]} continue
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            dict set macros [get_full_name $inst] $times
        } else {
            dict set registers [get_full_name $inst] $times
        }
    }

    line ""
    line "clock $name, period [format %.3f $period], [dict size $registers] registers, [dict size $macros] macros"
    line [format "%-8s %-10s %6s %8s %8s %8s %8s" corner sinks count min mean max skew]
    set index 0
    foreach corner $::env(CORNERS) {
        foreach {kind sinks} [list registers $registers macros $macros] {
            if {![dict size $sinks]} continue
            set values [lmap {inst times} $sinks { lindex $times $index }]
            lassign [stats $values] least mean most
            line [format "%-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $corner $kind [llength $values] $least $mean $most [expr {$most - $least}]]
        }
        incr index
    }

    # port registers against the mean arrival of all registers
    set window [expr {max($::env(PORT_SKEW_PCT) / 100.0 * $period, $::env(PORT_SKEW_NS))}]
    line [format "%-8s %-10s %6s %8s %8s %8s %8s" corner "port regs" count mean early late limit]
    set index 0
    foreach corner $::env(CORNERS) {
        set mean [lindex [stats [lmap {inst times} $registers { lindex $times $index }]] 1]
        set offsets {}
        set worst ""
        foreach {inst times} [concat $registers $macros] {
            if {![dict exists $port_registers $inst]} continue
            set offset [expr {[lindex $times $index] - $mean}]
            lappend offsets $offset
            if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} { set worst [list $inst $offset] }
        }
        if {[llength $offsets]} {
            lassign [stats $offsets] early - late
            line [format "%-8s %-10s %6d %8.3f %+8.3f %+8.3f %8.3f" $corner "" [llength $offsets] $mean $early $late $window]
            line "         farthest [lindex $worst 0] at [format %+.3f [lindex $worst 1]]"
        }
        incr index
    }
}

# free places on the leaves that drive registers of the units named for later changes
line ""
line "leaf nets by fanout (limit $::env(CLOCK_FANOUT_LIMIT)), and free places on leaves that drive registers of [join $::env(ECO_UNITS) {, }]"
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend leaves [[$term getNet] getName] [$inst getName]
}
set histogram {}
set eco_leaves {}
dict for {net members} $leaves {
    set loads [expr {[llength [[$block findNet $net] getITerms]] - 1}]
    dict incr histogram $loads
    foreach member $members {
        foreach unit $::env(ECO_UNITS) {
            if {[string match "$unit.*" $member]} { dict set eco_leaves $net $loads }
        }
    }
}
line "leaves [dict size $leaves]: [join [lmap loads [lsort -integer [dict keys $histogram]] { string cat $loads ":" [dict get $histogram $loads] }] {, }] (loads:leaves)"
set free {}
foreach {net loads} $eco_leaves {
    dict incr free [expr {$::env(CLOCK_FANOUT_LIMIT) - $loads}]
}
line "leaves at those units [dict size $eco_leaves]: [join [lmap slots [lsort -integer [dict keys $free]] { string cat $slots ":" [dict get $free $slots] }] {, }] (free places:leaves)"
foreach {net loads} $eco_leaves {
    if {$loads >= $::env(CLOCK_FANOUT_LIMIT)} { line "full leaf $net with $loads loads" }
}
close $out
