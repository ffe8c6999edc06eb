# macros by column and row, west to east
set column_macros {
    u_cell_interleaver.u_ram.u_macro  RM_IHPSG13_1P_2048x64_c2_bm_bist 1 north
    u_symbol_store.u_ram.u_macro      RM_IHPSG13_1P_1024x64_c2_bm_bist 2 north
    u_fft_engine.u_bank0.u_macro      RM_IHPSG13_1P_1024x32_c2_bm_bist 2 south
    u_fft_engine.u_bank1.u_macro      RM_IHPSG13_1P_1024x32_c2_bm_bist 2 south
    u_fft_engine.u_bank2.u_macro      RM_IHPSG13_1P_1024x32_c2_bm_bist 3 north
    u_fft_engine.u_bank3.u_macro      RM_IHPSG13_1P_1024x32_c2_bm_bist 3 south
    u_twiddle_rom.u_ram.u_macro       RM_IHPSG13_1P_512x64_c2_bm_bist  4 north
    u_output_stage.u_buffer_a.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist 4 south
    u_output_stage.u_buffer_b.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist 5 north
}

# pins face the centre channel
set row_orientation {north R0 south MX}

# the macro at an instance path, which must be of the given master
proc find_macro {path master} {
    set inst [[ord::get_db_block] findInst $path]
    if {$inst eq "NULL"} {
        error "floorplan: no macro $path in the netlist"
    }
    set found [[$inst getMaster] getName]
    if {$found ne $master} {
        error "floorplan: $path is a $found, not a $master"
    }
    return $inst
}

# x of each column's west edge on the site grid, measured from the core's west edge, and the core width
proc column_offsets {} {
    global column_macros
    set site [lindex [site_size] 0]
    set halo [lindex $::env(MACRO_PLACE_HALO) 0]
    set gap $::env(MACRO_ROW_GAP)
    set used {}
    foreach {path master column row} $column_macros {
        set width [ord::dbu_to_microns [[[find_macro $path $master] getMaster] getWidth]]
        set before [expr {[dict exists $used $column $row] ? [dict get $used $column $row] + $gap : 0}]
        dict set used $column $row [expr {$before + $width}]
    }
    set x [expr {$::env(PIN_COLUMN_WIDTH) + $halo}]
    set offsets {}
    foreach column [lsort -integer [dict keys $used]] {
        if {[dict exists $::env(COLUMN_GAPS) $column]} {
            set x [expr {$x + [dict get $::env(COLUMN_GAPS) $column]}]
        }
        set x [expr {$site * ceil($x / $site)}]
        dict set offsets $column $x
        set x [expr {$x + [tcl::mathfunc::max {*}[dict values [dict get $used $column]]] + $halo}]
    }
    return [list $offsets [expr {$site * ceil(($x - $halo) / $site)}]]
}

# width and height of the placement site, in microns
proc site_size {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} {
            return [list [ord::dbu_to_microns [$site getWidth]] [ord::dbu_to_microns [$site getHeight]]]
        }
    }
    error "floorplan: no site $::env(PLACE_SITE)"
}

# places every macro in its column, north row against the core's top edge, south row against its bottom
proc place_columns {} {
    global column_macros row_orientation
    lassign [column_offsets] offsets
    set core [[ord::get_db_block] getCoreArea]
    set left [ord::dbu_to_microns [$core xMin]]
    set bottom [ord::dbu_to_microns [$core yMin]]
    set top [ord::dbu_to_microns [$core yMax]]
    set site [lindex [site_size] 0]
    set next {}
    foreach {path master column row} $column_macros {
        set inst [find_macro $path $master]
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        if {![dict exists $next $column,$row]} {
            dict set next $column,$row [dict get $offsets $column]
        }
        set x [expr {$left + $site * ceil([dict get $next $column,$row] / $site - 1e-6)}]
        set y [expr {$row eq "north" ? $top - $height : $bottom}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $path -location [list $x $y] -orientation [dict get $row_orientation $row] -exact
        $inst setPlacementStatus FIRM
        dict set next $column,$row [expr {[dict get $next $column,$row] + $width + $::env(MACRO_ROW_GAP)}]
    }
}

# a column's west and east edges and the free channel between its rows, in microns
proc column_span {column} {
    global column_macros
    set core [[ord::get_db_block] getCoreArea]
    set west 1e9
    set east 0
    set channel_bottom [ord::dbu_to_microns [$core yMin]]
    set channel_top [ord::dbu_to_microns [$core yMax]]
    foreach {path master number row} $column_macros {
        if {$number != $column} continue
        set box [[find_macro $path $master] getBBox]
        set west [expr {min($west, [ord::dbu_to_microns [$box xMin]])}]
        set east [expr {max($east, [ord::dbu_to_microns [$box xMax]])}]
        if {$row eq "north"} {
            set channel_top [expr {min($channel_top, [ord::dbu_to_microns [$box yMin]])}]
        } else {
            set channel_bottom [expr {max($channel_bottom, [ord::dbu_to_microns [$box yMax]])}]
        }
    }
    return [list $west $east $channel_bottom $channel_top]
}
