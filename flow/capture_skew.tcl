# deliberate capture skew: the read_data registers of the SRAM wrappers named in CAPTURE_SKEW_WRAPPERS are clocked
# behind the buffers of CAPTURE_SKEW_CELL, in that order, later than the rest of their leaf's tree, so that the macro's read has that much
# more of the period; sourced by the clock tree stage after the tree is built and before timing repair
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach wrapper $::env(CAPTURE_SKEW_WRAPPERS) {
        set stem "$wrapper.read_data"
        if {[string first $stem $name] == 0 && [string index $name [string length $stem]] in {\[ \\}} {
            set net [[$inst findITerm CLK] getNet]
            dict lappend leaves [$net getName] "$name/CLK"
        }
    }
}
if {[dict size $leaves] == 0} { error "capture skew: no read_data register in $::env(CAPTURE_SKEW_WRAPPERS)" }
set count 0
dict for {net pins} $leaves {
    # each leaf is split from the rest of its loads, if it has any
    foreach cell $::env(CAPTURE_SKEW_CELL) {
        insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -buffer_name capture_skew -net_name capture_skew
    }
    incr count [llength $pins]
}
puts "capture skew: $count registers on [dict size $leaves] leaves behind $::env(CAPTURE_SKEW_CELL)"
