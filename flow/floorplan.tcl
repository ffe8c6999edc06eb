source flow/setup.tcl
source flow/columns.tcl
source $::env(OUTLINE_FILE)

# outline, rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_area -core_area $core_area
# the platform's tracks miss the cells' grid, so every signal layer gets the cells' pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macros in their columns, with halos
place_columns
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach {path master column row} $column_macros {
    set_macro_halo -macro_name $path -halo [list $halo_x $halo_y]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins: where the release that froze them put them, else by interface
if {$::env(PIN_FILE) ne ""} {
    source $::env(PIN_FILE)
} else {
    set core [[ord::get_db_block] getCoreArea]
    set die [[ord::get_db_block] getDieArea]
    set pin_column_east [expr {[ord::dbu_to_microns [$core xMin]] + $::env(PIN_COLUMN_WIDTH)}]
    lassign [column_span 5] converter_west converter_east channel_bottom channel_top
    set strobe_bottom [expr {$channel_bottom + $halo_y}]
    set strobe_top [expr {$channel_top - $halo_y}]
    set_io_pin_constraint -pin_names {clk rst_n ring_clk ring_rst_n ring_in ring_out ring_shift ring_update test_mode scan_en scan_in[*] scan_out[*]} \
        -region left:*
    set_io_pin_constraint -pin_names {cell_valid cell_ready cell_data[*] cell_frame} -region top:0-$pin_column_east
    set_io_pin_constraint -pin_names {cell_data[*]} -group -order
    set_io_pin_constraint -pin_names {iq_valid iq_ready iq_data[*]} -region bottom:$converter_west-$converter_east
    set_io_pin_constraint -pin_names {iq_data[*]} -group -order
    set_io_pin_constraint -pin_names {sym_strobe} -region right:$strobe_bottom-$strobe_top
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
}

source flow/scan.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
