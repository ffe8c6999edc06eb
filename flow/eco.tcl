set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl

set ::eco_block [ord::get_db_block]
set ::eco_cells {}
set ::eco_touched [dict create]

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco_touch {net} {
    if {$net ne "NULL"} { dict set ::eco_touched [$net getName] 1 }
}

proc eco_net_of {instance pin} {
    set net [[[eco_inst $instance] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $instance/$pin is not connected" }
    return $net
}

proc eco_port_net {port} {
    set bterm [$::eco_block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port" }
    return [$bterm getNet]
}

proc eco_new_inst {name master x y} {
    set inst [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] [eco_escaped $name]]
    if {$inst eq "NULL"} { error "eco: cannot add $name ($master)" }
    set dbu [$::eco_block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells [$inst getName]
}

# new names take the base's form of a name with an index, brackets escaped
proc eco_escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_new_net {name} {
    set net [odb::dbNet_create $::eco_block [eco_escaped $name]]
    if {$net eq "NULL"} { error "eco: cannot add net $name" }
    eco_touch $net
    return $net
}

proc eco_connect {instance pin net} {
    set iterm [[eco_inst $instance] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { error "eco: $instance/$pin is still connected" }
    $iterm connect $net
    eco_touch $net
}

proc eco_disconnect {instance pin} {
    set iterm [[eco_inst $instance] findITerm $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
}

# a new cell that lands on a macro or its halo starts from the nearest edge outside it
proc eco_clear_macros {} {
    set dbu [$::eco_block getDbUnitsPerMicron]
    set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
    set boxes {}
    foreach inst [$::eco_block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach inst [eco_added] {
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x < $left || $x > $right || $y < $bottom || $y > $top} { continue }
            set moves [list [list [expr {$left - $x}] 0] [list [expr {$right - $x}] 0] \
                [list 0 [expr {$bottom - $y}]] [list 0 [expr {$top - $y}]]]
            set best [lindex [lsort -integer -index 2 [lmap move $moves {
                list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
            }]] 0]
            set x [expr {$x + [lindex $best 0]}]
            set y [expr {$y + [lindex $best 1]}]
        }
        $inst setLocation $x $y
    }
}

# legalize only what the change added or resized; every other cell keeps its place
proc eco_legalize {} {
    set held {}
    set added [dict create]
    foreach name $::eco_cells { dict set added $name 1 }
    foreach inst [$::eco_block getInsts] {
        if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} { continue }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# cells that the repairs add join the change
proc eco_collect {before} {
    foreach inst [$::eco_block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend ::eco_cells [$inst getName]
            foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
        }
    }
}

# the change's cells that are still there, since a repair may take one out again
proc eco_added {} {
    set found {}
    foreach name $::eco_cells {
        set inst [$::eco_block findInst $name]
        if {$inst ne "NULL"} { lappend found $inst }
    }
    return $found
}

# the changed nets lose their wires and are routed again
proc eco_unwire {} {
    foreach name [dict keys $::eco_touched] {
        set net [$::eco_block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

proc eco_names {} {
    set names [dict create]
    foreach inst [$::eco_block getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# the netlist edits, with fillers out of the way
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect
eco_clear_macros
eco_legalize

# slew, load and fanout on the changed nets; the base's other nets and all its cells are not touched
proc eco_hold_base {hold} {
    set added [dict create]
    foreach name $::eco_cells { dict set added $name 1 }
    foreach inst [$::eco_block getInsts] {
        $inst setDoNotTouch [expr {$hold && ![dict exists $added [$inst getName]]}]
    }
    foreach net [$::eco_block getNets] {
        $net setDoNotTouch [expr {$hold && ![dict exists $::eco_touched [$net getName]]}]
    }
}
eco_hold_base 1
set before [eco_names]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
eco_collect $before
eco_hold_base 0
global_connect
eco_legalize

# the changed nets lose their wires and are routed again
eco_unwire
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

# setup and hold on the changed paths
estimate_parasitics -global_routing
set before [eco_names]
global_route -start_incremental
eco_hold_base 1
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_collect $before
eco_hold_base 0
global_connect
eco_legalize
eco_unwire
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
set before [eco_names]
repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
eco_collect $before
global_connect

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set report [open $::env(REPORT_DIR)/eco_cells.rpt w]
foreach inst [eco_added] {
    set box [$inst getBBox]
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $report

if {[file size $::env(REPORT_DIR)/eco_drc.rpt] > 0} {
    write_db [file rootname $::env(OUTPUT_DB)]_violations.odb
    error "eco: violations left, see $::env(REPORT_DIR)/eco_drc.rpt"
}

# extraction drops the router's patches, so the layout is written first
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
stage_reports eco
