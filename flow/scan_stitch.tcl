source flow/load.tcl

set block [ord::get_db_block]
set scan_masters {}
foreach pair $::env(SCAN_SWAP) {
    lappend scan_masters [lindex [split $pair :] 1]
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {pin} {
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} { set pin [$inst findITerm A] }
        if {$pin eq "NULL"} { return "" }
    }
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan: no clock port found behind [$inst getName]"
    }
    dict lappend flops $clock $inst
}

# placement order: stripes across the strip, west to east, run alternately up and down
proc stripe_order {insts} {
    set stripe [ord::microns_to_dbu $::env(SCAN_STRIPE_WIDTH)]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set index [expr {$x / $stripe}]
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# chains of near equal length in placement order, numbered by port from the clock list
set chains {}
set next_port 0
foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} {
        error "scan: no flops on $clock"
    }
    set ordered [stripe_order [dict get $flops $clock]]
    set total [llength $ordered]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        dict set chains $next_port [list $clock [lrange $ordered $start [expr {$start + $length - 1}]]]
        incr start $length
        incr next_port
    }
}

# whether a flop's reset pin is driven by a reset net rather than tied off
# (a tie cell, also behind buffers and inverters that repair put on the tie net, means no reset)
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    while {$pin ne "NULL"} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return 0 }
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 0 }
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} { return 1 }
        set pin [[$driver getInst] findITerm A]
    }
    return 0
}

# a chain must not end on a synchronizer's first stage, whose output would then reach a port,
# and must end on a flop with a reset, so that scan_out is known after reset in functional mode
proc may_end {inst} {
    return [expr {![string match $::env(SCAN_CHAIN_END_EXCLUDE) [$inst getName]] && [has_reset $inst]}]
}

# the chain's last flop that may end it moves to its end
set lacking {}
dict for {port chain} $chains {
    lassign $chain clock members
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end [lindex $members $index]]} break
    }
    if {$index < 0} {
        lappend lacking $port
        continue
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    dict set chains $port [list $clock $members]
}

# a chain of datapath flops alone (the clip unit's) takes the nearest such flop of another chain on its clock
foreach port $lacking {
    lassign [dict get $chains $port] clock members
    lassign [[lindex $members end] getLocation] end_x end_y
    set best ""
    dict for {donor chain} $chains {
        lassign $chain donor_clock donor_members
        if {$donor_clock ne $clock || $donor in $lacking} continue
        foreach inst [lrange $donor_members 0 end-1] {
            if {![may_end $inst]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $donor $inst]
            }
        }
    }
    if {$best eq ""} {
        error "scan: no flop with a reset can end chain $port"
    }
    lassign $best distance donor inst
    lassign [dict get $chains $donor] donor_clock donor_members
    set position [lsearch -exact $donor_members $inst]
    dict set chains $donor [list $donor_clock [lreplace $donor_members $position $position]]
    dict set chains $port [list $clock [concat $members [list $inst]]]
}

# the output net of a flop, made if the pin is open
proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $pin connect $net
    }
    return $net
}

# buffer cells, for the port buffers and the cells left without loads
set buffers {}
foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer]} {
        dict set buffers [get_name $cell] 1
    }
}

# stitching: scan_in to the first flop's scan input, each flop's Q to the next, the last to scan_out
# the port buffer that drove scan_out low now takes the last flop's output
set stitched 0
dict for {port chain} $chains {
    lassign $chain clock members
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $members {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst]
        incr stitched
    }
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set out_net [$out_port getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $buffers [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        $out_port disconnect
        $out_port connect $previous
    }
}

# buffers and tie cells that the stitching left without loads, the spare pool's aside
proc is_tie {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { return 0 }
    }
    return 1
}
set dropped 0
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} continue
        if {[$master isBlock] || !([dict exists $buffers [$master getName]] || [is_tie $master])} continue
        set outputs 0
        set loads 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isOutputSignal]} continue
            incr outputs
            if {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$outputs != 1 || $loads > 0} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {[$pin isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        set removed 1
        incr dropped
    }
}

# chain order for the shift simulation
set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out "# chain clock length, then the flops from scan_in to scan_out; NAME:Q takes the bit as shifted, NAME:QN its complement"
dict for {port chain} $chains {
    lassign $chain clock members
    set names [lmap inst $members { string cat [string map {\\ {}} [$inst getName]] :Q }]
    puts $out "$port $clock [llength $members] [join $names]"
    puts "scan: chain $port on $clock, [llength $members] flops"
}
close $out
puts "scan: $stitched flops stitched into [dict size $chains] chains, $dropped cells without loads removed"

# port buffers, and repair of the loads that stitching added
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/5_scan_limits.rpt
report_worst_slack -max -digits 3 > $::env(REPORT_DIR)/5_scan_slack.rpt
report_wns -digits 3 >> $::env(REPORT_DIR)/5_scan_slack.rpt
report_tns -digits 3 >> $::env(REPORT_DIR)/5_scan_slack.rpt
report_design_area >> $::env(REPORT_DIR)/5_scan_slack.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
