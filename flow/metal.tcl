set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl

set ::metal_block [ord::get_db_block]
set ::metal_touched [dict create]

proc metal_inst {name} {
    set inst [$::metal_block findInst $name]
    if {$inst eq "NULL"} { error "metal: no instance $name" }
    return $inst
}

proc metal_touch {net} {
    if {$net ne "NULL"} { dict set ::metal_touched [$net getName] 1 }
}

proc metal_net_of {instance pin} {
    set net [[[metal_inst $instance] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal: $instance/$pin is not connected" }
    return $net
}

proc metal_port_net {port} {
    set bterm [$::metal_block findBTerm $port]
    if {$bterm eq "NULL"} { error "metal: no port $port" }
    return [$bterm getNet]
}

proc metal_new_net {name} {
    set net [odb::dbNet_create $::metal_block $name]
    if {$net eq "NULL"} { error "metal: cannot add net $name" }
    metal_touch $net
    return $net
}

# a spare's pin leaves its tie net, or takes its first connection
proc metal_use {instance pin net} {
    if {![string match spare_* $instance]} { error "metal: $instance is not a spare" }
    set iterm [[metal_inst $instance] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_name [$old getName]
        if {![string match spare_*_low $old_name] && ![string match spare_*_high $old_name] && \
                ![string match scan_q_* $old_name]} {
            error "metal: $instance/$pin is on [$old getName], not a tie or scan net"
        }
    }
    metal_move $iterm $net
}

# a base register's pin moves to a new net
proc metal_reconnect {instance pin net} {
    metal_move [[metal_inst $instance] findITerm $pin] $net
}

# a spare keeps dont_touch, which holds its pins, so it is lifted for the move alone
proc metal_move {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} return
        metal_touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    metal_touch $net
    $inst setDoNotTouch $held
}

proc metal_unwire {} {
    foreach name [dict keys $::metal_touched] {
        set net [$::metal_block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

proc metal_route {round} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORT_DIR)/metal_drc_$round.rpt -verbose 1
    check_antennas -report_file $::env(REPORT_DIR)/metal_antenna_$round.rpt
}

# nets with an antenna violation, from the checker's report
proc metal_antenna_nets {report} {
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} { lappend nets $name }
    }
    close $handle
    return [lsort -unique $nets]
}

# the nearest spare diode whose pin is still open
proc metal_diode_for {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "metal: antenna net [$net getName] has no driver" }
    set best ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        foreach inst [$::metal_block getInsts] {
            if {![string match spare_*_antennanp_* [$inst getName]]} continue
            set pin [lindex [$inst getITerms] 0]
            foreach candidate [$inst getITerms] {
                if {[[$candidate getMTerm] getSigType] eq "SIGNAL"} { set pin $candidate }
            }
            if {[$pin getNet] ne "NULL"} continue
            lassign [$inst getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pin] }
        }
    }
    if {$best eq ""} { error "metal: no free spare diode for [$net getName]" }
    return [lindex $best 1]
}

# the rewiring
global_route -start_incremental
source $::env(METAL_EDITS)
metal_unwire
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
metal_route 1

# antenna faults on the changed nets take spare diodes, and those nets are routed again
for {set round 2} {$round <= 3} {incr round} {
    set faults [metal_antenna_nets $::env(REPORT_DIR)/metal_antenna_[expr {$round - 1}].rpt]
    if {[llength $faults] == 0} break
    set ::metal_touched [dict create]
    global_route -start_incremental
    foreach name $faults {
        set net [$::metal_block findNet $name]
        set diode [metal_diode_for $net]
        $diode connect $net
        metal_touch $net
        puts "metal: [[$diode getInst] getName] on $name"
    }
    metal_unwire
    global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
    metal_route $round
}
check_placement -verbose

set last [lindex [lsort [glob $::env(REPORT_DIR)/metal_drc_*.rpt]] end]
if {[file size $last] > 0} {
    write_db [file rootname $::env(OUTPUT_DB)]_violations.odb
    error "metal: violations left, see $last"
}

# extraction drops the router's patches, so the layout is written first
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
stage_reports metal
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/metal_limits.rpt
