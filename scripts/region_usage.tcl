# routing usage by layer in the tiles where a unit's cells hold most of the placed cell area

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set unit $::env(REGION_UNIT)
set tile [expr {round($::env(REGION_TILE_UM) * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] - [$die xMin] + $tile - 1) / $tile}]
set rows [expr {([$die yMax] - [$die yMin] + $tile - 1) / $tile}]

# cell area by tile, the unit's and all, fillers and taps left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match sg13g2_fill* [$master getName]]} { continue }
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $tile}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $tile}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set key $x,$y
    if {![info exists total($key)]} { set total($key) 0.0; set own($key) 0.0 }
    set total($key) [expr {$total($key) + $area}]
    if {[string match $unit.* [$inst getName]]} { set own($key) [expr {$own($key) + $area}] }
}
set region {}
foreach key [array names total] {
    if {$own($key) > 0.5 * $total($key)} { lappend region $key }
}
if {[llength $region] == 0} { error "no tile is mostly $unit" }

# tiles that reach into a macro are left out, since the macro holds their lower layers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - [$die xMin]) / $tile}]} {$x <= ([$box xMax] - [$die xMin]) / $tile} {incr x} {
        for {set y [expr {([$box yMin] - [$die yMin]) / $tile}]} {$y <= ([$box yMax] - [$die yMin]) / $tile} {incr y} {
            set blocked($x,$y) 1
        }
    }
}
set kept {}
foreach key $region { if {![info exists blocked($key)]} { lappend kept $key } }
set region $kept
foreach key $region { set inside($key) 1 }

# routed wire length by layer and tile, along each layer's preferred direction
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    set name [$layer getName]
    if {[lsearch -exact $::env(REGION_LAYERS) $name] < 0} { continue }
    lappend layers $name
    set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$horizontal($name)} {
        set pitch [lindex [$grid getGridPatternY 0] 2]
    } else {
        set pitch [lindex [$grid getGridPatternX 0] 2]
    }
    set pitch_of($name) [expr {$pitch == 0 ? [$layer getPitch] : $pitch}]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set shapes [odb::dbWireShapeItr]
    set box [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $box]} {
        if {[$box isVia]} { continue }
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {![info exists horizontal($name)]} { continue }
        set cx [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $tile}]
        set cy [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $tile}]
        if {![info exists inside($cx,$cy)]} { continue }
        set length [expr {$horizontal($name) ? [$box getDX] : [$box getDY]}]
        set key $name,$cx,$cy
        if {![info exists used($key)]} { set used($key) 0.0 }
        set used($key) [expr {$used($key) + $length}]
    }
}

# capacity is every track across the tile along its whole length
set report [open $::env(REGION_REPORT) w]
puts $report "unit $unit: [llength $region] tiles of $::env(REGION_TILE_UM) um, cells of the unit over half of each tile's cell area, tiles that reach into a macro left out"
puts $report "database $::env(INPUT_DB)"
puts $report [format "%-8s %12s %12s %8s %8s %8s" layer capacity_um used_um mean_% p90_% max_%]
foreach name $layers {
    set capacity [expr {double($tile) / $pitch_of($name) * $tile}]
    set sum 0.0
    set shares {}
    foreach key $region {
        set value [expr {[info exists used($name,$key)] ? $used($name,$key) : 0.0}]
        set sum [expr {$sum + $value}]
        lappend shares [expr {100.0 * $value / $capacity}]
    }
    set shares [lsort -real $shares]
    set count [llength $shares]
    set p90 [lindex $shares [expr {int(0.9 * ($count - 1))}]]
    puts $report [format "%-8s %12.0f %12.0f %8.1f %8.1f %8.1f" $name [expr {$capacity * $count / $dbu}] [expr {$sum / $dbu}] \
        [expr {100.0 * $sum / ($capacity * $count)}] $p90 [lindex $shares end]]
}
close $report
puts [exec cat $::env(REGION_REPORT)]
