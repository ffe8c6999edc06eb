source flow/setup.tcl
source flow/columns.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set margin $::env(SPARE_CHANNEL_MARGIN)

# free strips: the pins column west of column 1's halo, and each column's channel inside the halos
set strips [dict create]
lassign [column_span 1] first_west
dict set strips pins [list $core_left [expr {$first_west - $halo}] $core_bottom $core_top]
foreach column {1 2 3 4 5} {
    lassign [column_span $column] west east bottom top
    set bottom [expr {$bottom > $core_bottom ? $bottom + $halo : $bottom}]
    set top [expr {$top < $core_top ? $top - $halo : $top}]
    dict set strips $column [list $west $east $bottom $top]
}

# placed logic by strip: cell area and places, macros, pads and fill aside
set logic [dict create]
foreach name [dict keys $strips] { dict set logic $name {} }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict for {name strip} $strips {
        lassign $strip west east
        if {$x >= $west && $x < $east} {
            dict lappend logic $name [list $x $y $area]
            break
        }
    }
}

# clusters by strip: one in the pins column, the rest shared by logic area, at least one a column
set columns {1 2 3 4 5}
set total 0.0
foreach column $columns {
    dict set areas $column [tcl::mathop::+ 0.0 {*}[lmap cell [dict get $logic $column] { lindex $cell 2 }]]
    set total [expr {$total + [dict get $areas $column]}]
}

proc share_clusters {shared least columns areas total} {
    set given 0
    set remainders {}
    foreach column $columns {
        set exact [expr {$least + ($shared - $least * [llength $columns]) * [dict get $areas $column] / $total}]
        dict set counts $column [expr {int($exact)}]
        incr given [expr {int($exact)}]
        lappend remainders [list $column [expr {$exact - int($exact)}]]
    }
    foreach item [lsort -real -decreasing -index 1 $remainders] {
        if {$given >= $shared} break
        dict incr counts [lindex $item 0]
        incr given
    }
    return $counts
}

set counts [share_clusters [expr {$::env(SPARE_CLUSTERS) - 1}] 1 $columns $areas $total]
dict set counts pins 1

# gate clusters hold the utilization band where the design alone leaves it, and carry no flops, since an idle
# flop on the ungated clock draws about 3.7 uW
set gate_counts [share_clusters $::env(SPARE_GATE_CLUSTERS) 0 $columns $areas $total]

# each cluster stands at a quantile of its strip's logic along x, at the logic's mean height there
proc cluster_places {cells count strip margin} {
    lassign $strip west east bottom top
    set sorted [lsort -real -index 0 $cells]
    set total [tcl::mathop::+ 0.0 {*}[lmap cell $sorted { lindex $cell 2 }]]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        set goal [expr {$total * ($index + 0.5) / $count}]
        set sum 0.0
        set x [expr {($west + $east) / 2.0}]
        foreach cell $sorted {
            set sum [expr {$sum + [lindex $cell 2]}]
            if {$sum >= $goal} {
                set x [lindex $cell 0]
                break
            }
        }
        set weight 0.0
        set moment 0.0
        foreach cell $sorted {
            if {abs([lindex $cell 0] - $x) > 40.0} continue
            set weight [expr {$weight + [lindex $cell 2]}]
            set moment [expr {$moment + [lindex $cell 1] * [lindex $cell 2]}]
        }
        set y [expr {$weight > 0 ? $moment / $weight : ($bottom + $top) / 2.0}]
        set x [expr {min(max($x, $west + $margin), $east - $margin)}]
        set y [expr {min(max($y, $bottom + $margin), $top - $margin)}]
        lappend places [list $x $y]
    }
    return $places
}

# the pool: a cluster's gates, tie cells and diodes are fixed in function, its flops wait for the tree
set clk_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set ring_net [[$block findBTerm $::env(SPARE_RING_CLOCK)] getNet]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set list [open $::env(SPARE_LIST) w]
puts $list "# instance master cluster"
set added 0
set area 0.0
set gate_cells {}
foreach {master count} $::env(SPARE_CLUSTER_CELLS) {
    if {$master ne $::env(SPARE_FLOP)} { lappend gate_cells $master $count }
}
set clusters {}
foreach strip [concat pins $columns] {
    set number 0
    foreach place [cluster_places [dict get $logic $strip] [dict get $counts $strip] [dict get $strips $strip] $margin] {
        set contents $::env(SPARE_CLUSTER_CELLS)
        if {$strip eq "pins"} { lappend contents {*}$::env(SPARE_PINS_CELLS) }
        lappend clusters [list $strip [expr {$strip eq "pins" ? "pins" : "c${strip}_$number"}] $place $contents]
        incr number
    }
}
foreach strip $columns {
    set number 0
    foreach place [cluster_places [dict get $logic $strip] [dict get $gate_counts $strip] [dict get $strips $strip] $margin] {
        lappend clusters [list $strip "g${strip}_$number" $place $gate_cells]
        incr number
    }
}
foreach item $clusters {
    lassign $item strip cluster place contents
    lassign $place x y

    set members {}
    foreach {master count} $contents {
        for {set index 0} {$index < $count} {incr index} { lappend members [list $master $::env(SPARE_CLOCK)] }
    }
    if {$strip eq "pins"} {
        for {set index 0} {$index < $::env(SPARE_RING_FLOPS)} {incr index} {
            lappend members [list $::env(SPARE_FLOP) $::env(SPARE_RING_CLOCK)]
        }
    }
    set low [odb::dbNet_create $block "spare_${cluster}_low"]
    set high [odb::dbNet_create $block "spare_${cluster}_high"]
    lappend members [list sg13g2_tielo {}] [list sg13g2_tiehi {}]

    # cells in rows of the cluster's width around its place, for the legalizer to settle
    set row_width $::env(SPARE_CLUSTER_WIDTH)
    set offset 0.0
    set row 0
    set used {}
    foreach member $members {
        lassign $member master_name clock
        set master [[ord::get_db] findMaster $master_name]
        set kind [string map {sg13g2_ {}} $master_name]
        set kind [regsub {_\d+$} $kind {}]
        if {$master_name eq $::env(SPARE_FLOP)} {
            set kind [expr {$clock eq $::env(SPARE_RING_CLOCK) ? "ring_flop" : "flop"}]
        }
        set index [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
        dict set used $kind [expr {$index + 1}]
        set name "spare_${cluster}_${kind}_$index"
        set inst [odb::dbInst_create $block $master $name]
        set width [ord::dbu_to_microns [$master getWidth]]
        if {$offset + $width > $row_width} {
            set offset 0.0
            incr row
        }
        $inst setLocation [ord::microns_to_dbu [expr {$x - $row_width / 2.0 + $offset}]] \
            [ord::microns_to_dbu [expr {$y + 3.78 * $row}]]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]

        foreach iterm [$inst getITerms] {
            set term [$iterm getMTerm]
            if {[$term getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$term getName]
            if {$master_name eq "sg13g2_tielo" && $pin eq "L_LO"} { $iterm connect $low }
            if {$master_name eq "sg13g2_tiehi" && $pin eq "L_HI"} { $iterm connect $high }
            if {[$term getIoType] ne "INPUT" || [$master getType] eq "CORE_ANTENNACELL"} continue
            if {$master_name eq $::env(SPARE_FLOP)} {
                switch $pin {
                    CLK { $iterm connect [expr {$clock eq $::env(SPARE_RING_CLOCK) ? $ring_net : $clk_net}] }
                    RESET_B { $iterm connect $high }
                    SCE { $iterm connect $scan_enable }
                    SCD {}
                    default { $iterm connect $low }
                }
            } else {
                $iterm connect $low
            }
        }
        if {$master_name ne $::env(SPARE_FLOP)} { $inst setDoNotTouch 1 }
        puts $list "$name $master_name $cluster"
        incr added
        set area [expr {$area + $width * [ord::dbu_to_microns [$master getHeight]]}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts "spares: cluster $cluster at ([format %.1f $x], [format %.1f $y]), [llength $members] cells"
}
close $list
puts "spares: $added cells in [llength $clusters] clusters, [format %.1f $area] um2"

# legal places for the pool, then the grid
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
