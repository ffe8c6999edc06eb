set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl

set block [ord::get_db_block]

# parasitics as sign-off takes them
# setRC.tcl gives the cuts a tenth of the kit's resistance, while sign-off keeps the technology LEF's values, extracts
# once and scales the capacitance by corner (0.88 fast, 1.12 slow), so each corner reads its own copy of one SPEF
# this extraction puts a little more capacitance on small nets than sign-off's, so an end repaired to the margin here
# can read up to 3 ps under it there
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set cap_scale {slow 1.12 fast 0.88}

proc read_corner_spef {} {
    foreach {corner file} $::corner_spef { read_spef -corner $corner $file }
}

proc signoff_parasitics {} {
    set stem [file rootname $::env(OUTPUT_DB)]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    set in [open $stem.spef]
    set text [read $in]
    close $in
    file delete $stem.spef
    if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} { error "hold: no C_UNIT in the extracted SPEF" }
    set ::corner_spef {}
    dict for {corner scale} $::cap_scale {
        regsub {\*C_UNIT[^\n]*} $text "*C_UNIT [expr {$value * $scale}] $unit" scaled
        set out [open ${stem}_$corner.spef w]
        puts -nonewline $out $scaled
        close $out
        lappend ::corner_spef $corner ${stem}_$corner.spef
    }
    # port budgets count from the extracted tree, and the constraints' loads reach the wires only once the SPEF is
    # read after them
    read_corner_spef
    read_sdc $::env(SDC_FILE)
    read_corner_spef
}

signoff_parasitics
stage_reports 8_hold_before

# hold repair, with setup kept
# left free, the repair also pads every end that meets the margin narrowly (635 buffers for 12 ends on the released
# layout), so only the nets into the ends under the margin and the cells on those nets may change
proc cell_state {inst} { list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] }
set cells [dict create]
foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }

set free [dict create net {} inst {}]
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $::env(ROUTE_HOLD_MARGIN)] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} { continue }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set free net [$net getName] 1
    foreach iterm [$net getITerms] { dict set free inst [[$iterm getInst] getName] 1 }
}
set held_back {}
foreach {kind objects} [list inst [$block getInsts] net [$block getNets]] {
    foreach object $objects {
        if {[$object isDoNotTouch] || [dict exists $free $kind [$object getName]]} { continue }
        $object setDoNotTouch 1
        lappend held_back $object
    }
}

global_route -start_incremental
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN)
foreach object $held_back { $object setDoNotTouch 0 }

# ends that the repair leaves under the margin get a delay cell in front of their pin
# the cell adds up to 0.35 ns at the slow corner on one pin's load, so ports and ends with less than 0.5 ns of setup
# slack are only listed
set delay_cell sg13g2_dlygate4sd1_1
foreach round {1 2 3} {
    set padded 0
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max $::env(ROUTE_HOLD_MARGIN)] {
        set pin [$end pin]
        if {[$pin is_top_level_port] || [get_property $pin slack_max] < 0.5} {
            puts "hold: [get_full_name $pin] left at [get_property $pin slack_min] ns, setup [get_property $pin slack_max] ns"
            continue
        }
        insert_buffer -load_pins [get_full_name $pin] -buffer_cell $delay_cell -buffer_name hold_pad -net_name hold_pad
        incr padded
    }
    if {!$padded} { break }
}

# new, resized and moved cells are legalized, every other cell keeps its place
set moved {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
        lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# nets on those cells are routed again
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/8_hold_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/8_hold_antenna.rpt
check_placement -verbose
global_connect

set report [open $::env(REPORT_DIR)/8_hold_cells.rpt w]
foreach inst $moved {
    set box [$inst getBBox]
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $report

if {[file size $::env(REPORT_DIR)/8_hold_drc.rpt] > 0} {
    write_db [file rootname $::env(OUTPUT_DB)]_violations.odb
    error "hold: violations left, see $::env(REPORT_DIR)/8_hold_drc.rpt"
}

# extraction drops the router's patches, so the layout is written first
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

signoff_parasitics
stage_reports 8_hold
