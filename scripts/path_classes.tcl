# slack by path class of one stage's database: SRAM reads into the wrappers' read_data registers, the clip unit's
# products, recovery into the clears, clock gate enables, port paths, the transform's stall loop and the rest
# env: INPUT_DB, SDC_FILE, CLASS_STAGE (a name), CLASS_PARASITICS (ideal, placement, global_routing or extracted),
#      CLASS_REPORT, CLASS_SLACK_MAX (paths up to this slack are classed), CLOCK_GATE_CELL, and flow/load.tcl's
if {$::env(CLASS_PARASITICS) ne "ideal"} { set ::clock_tree_built 1 }
source flow/load.tcl
switch $::env(CLASS_PARASITICS) {
    ideal - placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
        # as sign-off extracts: the technology LEF's cut resistances (setRC gives a tenth) and one SPEF, its
        # capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
        foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set stem [file rootname $::env(CLASS_REPORT)]
        write_spef $stem.spef
        set in [open $stem.spef]
        set text [read $in]
        close $in
        file delete $stem.spef
        if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} { error "path classes: no C_UNIT in the SPEF" }
        set spefs {}
        foreach {corner scale} {slow 1.12 fast 0.88} {
            regsub {\*C_UNIT[^\n]*} $text "*C_UNIT [expr {$value * $scale}] $unit" scaled
            set out [open ${stem}_$corner.spef w]
            puts -nonewline $out $scaled
            close $out
            lappend spefs $corner ${stem}_$corner.spef
        }
        foreach {corner file} $spefs { read_spef -corner $corner $file }
        read_sdc $::env(SDC_FILE)
        foreach {corner file} $spefs { read_spef -corner $corner $file; file delete $file }
    }
    default { error "path classes: unknown parasitics $::env(CLASS_PARASITICS)" }
}

set classes {sram_read read_out clip_product recovery gate_enable port stall_loop crossing other}
array set about {
    sram_read    "SRAM macro to a wrapper's read_data register"
    read_out     "from a wrapper's read_data register"
    clip_product "into the clip unit's phasor products"
    recovery     "recovery and removal into a clear or set pin"
    gate_enable  "into an inferred clock gate's enable"
    port         "from an input port or to an output port"
    stall_loop   "the transform's read addresses, hazard compare, stall and bank enables"
    crossing     "between clk and ring_clk, bounded by set_max_delay"
    other        "every other register-to-register path"
}

proc pin_name {pin} { return [get_full_name $pin] }
proc is_port {pin} { return [expr {[string first / [get_full_name $pin]] < 0}] }
proc inst_of {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}
proc master_of {pin} {
    if {[is_port $pin]} { return "" }
    set inst [[ord::get_db_block] findInst [inst_of $pin]]
    if {$inst eq "NULL"} { return "" }
    return [[$inst getMaster] getName]
}

proc class_of {start end crossing} {
    set s [pin_name $start]
    set e [pin_name $end]
    set end_pin [lindex [split $e /] end]
    if {$end_pin in {RESET_B SET_B}} { return recovery }
    if {$crossing} { return crossing }
    if {[is_port $start] || [is_port $end]} { return port }
    if {[master_of $end] eq $::env(CLOCK_GATE_CELL)} { return gate_enable }
    if {[string match *.u_macro/* $s] && [string match *.read_data* $e]} { return sram_read }
    if {[string match *.read_data* $s]} { return read_out }
    if {[string match *phasor_product* $e]} { return clip_product }
    set loop_start {u_fft_engine.u_address.* u_fft_engine.pipe_address* u_fft_engine.pipe_valid* u_fft_engine.draining*}
    set loop_end {u_fft_engine.u_address.* u_fft_engine.pipe_valid* u_fft_engine.draining* u_fft_engine.u_bank*.u_macro/*}
    set in_start 0
    foreach p $loop_start { if {[string match $p $s]} { set in_start 1 } }
    set in_end 0
    foreach p $loop_end { if {[string match $p $e]} { set in_end 1 } }
    if {$in_start && $in_end} { return stall_loop }
    return other
}

set out [open $::env(CLASS_REPORT) w]
puts $out "slack by path class at $::env(CLASS_STAGE), parasitics: $::env(CLASS_PARASITICS), constraints: $::env(SDC_FILE)"
puts $out "paths up to $::env(CLASS_SLACK_MAX) ns of slack, one a endpoint; times in ns"
foreach {side corner} {max slow min fast} {
    foreach class $classes {
        set worst($class) ""
        set failing($class) 0
        set counted($class) 0
    }
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 200000 -endpoint_path_count 1 \
                   -slack_max $::env(CLASS_SLACK_MAX)]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set from_clock [get_property $path startpoint_clock]
        set to_clock [get_property $path endpoint_clock]
        set crossing [expr {$from_clock ne "" && $to_clock ne "" && [get_name $from_clock] ne [get_name $to_clock]}]
        set class [class_of $start $end $crossing]
        incr counted($class)
        if {$slack < 0} { incr failing($class) }
        if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
            set worst($class) [list $slack [pin_name $start] [pin_name $end]]
        }
    }
    puts $out ""
    puts $out [format "%s, %s corner" [expr {$side eq "max" ? "setup and recovery" : "hold and removal"}] $corner]
    puts $out [format "%-13s %9s %8s %8s  %s" class worst failing paths "worst path"]
    foreach class $classes {
        if {$worst($class) eq ""} {
            puts $out [format "%-13s %9s %8d %8d  %s" $class "-" 0 0 "none up to the bound"]
        } else {
            lassign $worst($class) slack s e
            puts $out [format "%-13s %9.3f %8d %8d  %s -> %s" $class $slack $failing($class) $counted($class) $s $e]
        }
    }
    set worst_$side [array get worst]
}
puts $out ""
puts $out "classes:"
foreach class $classes { puts $out [format "  %-13s %s" $class $about($class)] }

# the worst setup path of each class in full
array set worst $worst_max
foreach class $classes {
    if {$worst($class) eq ""} continue
    lassign $worst($class) slack s e
    puts $out ""
    puts $out "=== $class, worst setup path, slow corner"
    set from [expr {[string first / $s] < 0 ? [get_ports $s] : [get_pins $s]}]
    set to [expr {[string first / $e] < 0 ? [get_ports $e] : [get_pins $e]}]
    with_output_to_variable text {
        report_checks -path_delay max -scenes slow -from $from -to $to -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3
    }
    puts $out $text
}
close $out
