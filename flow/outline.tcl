source flow/setup.tcl
source flow/columns.tcl

# standard-cell area after the scan swap, without the buffers of synthesis, which timing-driven placement
# removes and builds anew
set block [ord::get_db_block]
set buffers {}
foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer]} {
        dict set buffers [get_name $cell] 1
    }
}
set swap {}
foreach pair $::env(SCAN_SWAP) {
    lassign [split $pair :] plain scan
    dict set swap $plain [[ord::get_db] findMaster $scan]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $buffers [$master getName]]} continue
    if {[dict exists $swap [$master getName]]} {
        set master [dict get $swap [$master getName]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {$::env(OUTLINE_CELL_AREA) ne ""} {
    puts "outline: cell area $::env(OUTLINE_CELL_AREA) um2 as given, in place of the netlist's [format %.0f $cell_area]"
    set cell_area $::env(OUTLINE_CELL_AREA)
}
set target [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]

# margins and core width on the site and row grid
lassign [site_size] site_width row_height
set margin_x [expr {$site_width * round($::env(CORE_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * round($::env(CORE_MARGIN) / $row_height)}]
set core_width [lindex [column_offsets] 1]

# area of the rows that a core height leaves free of macros and halos
proc usable_area {core_height} {
    global core_width margin_x margin_y halo_x halo_y
    initialize_floorplan -site $::env(PLACE_SITE) \
        -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    place_columns
    cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    }
    return $area
}

# tallest macro column with its halos and a channel of one row, and the area that macros and halos take
set tallest 0.0
set blocked 0.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
# macros side by side in one row count once
foreach column [dict keys [lindex [column_offsets] 0]] {
    set row_heights {}
    foreach {path master number row} $column_macros {
        if {$number != $column} continue
        set master [[find_macro $path $master] getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height_here [ord::dbu_to_microns [$master getHeight]]
        set before [expr {[dict exists $row_heights $row] ? [dict get $row_heights $row] : 0.0}]
        dict set row_heights $row [expr {max($before, $height_here + $halo_y)}]
        set blocked [expr {$blocked + ($width + 2 * $halo_x) * ($height_here + $halo_y)}]
    }
    set tallest [expr {max($tallest, [tcl::mathop::+ {*}[dict values $row_heights]])}]
}
set least_rows [expr {int(ceil($tallest / $row_height)) + 1}]

# core height in whole rows, grown from the estimate until the free rows reach the target,
# then the height whose utilization lies nearest the target
set rows [expr {max($least_rows, int(ceil(($target + $blocked) / $core_width / $row_height)))}]
set area [usable_area [expr {$rows * $row_height}]]
while {$area < $target || $rows < $least_rows} {
    incr rows [expr {max(1, int(($target - $area) / $core_width / $row_height))}]
    set area [usable_area [expr {$rows * $row_height}]]
}
while {$rows > $least_rows} {
    set smaller [usable_area [expr {($rows - 1) * $row_height}]]
    if {abs($cell_area / $smaller - $::env(CORE_UTILIZATION) / 100.0) > abs($cell_area / $area - $::env(CORE_UTILIZATION) / 100.0)} break
    incr rows -1
    set area $smaller
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set out [open $::env(OUTLINE_FILE) w]
puts $out "# cell area [format %.0f $cell_area] um2 over [format %.0f $area] um2 of rows, [format %.2f [expr {100.0 * $cell_area / $area}]]%"
puts $out "set die_area {0 0 [format %.2f $die_width] [format %.2f $die_height]}"
puts $out "set core_area {[format %.2f $margin_x] [format %.2f $margin_y] [format %.2f [expr {$margin_x + $core_width}]] [format %.2f [expr {$margin_y + $rows * $row_height}]]}"
close $out
puts "outline: [format %.2f $die_width] x [format %.2f $die_height] um, utilization [format %.2f [expr {100.0 * $cell_area / $area}]]%"
