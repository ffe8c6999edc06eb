# the reset fan-out as a tree: the buffers that repair strung after the synchronizer's multiplexer of each reset
# in RESET_TREE_SYNCHRONIZERS are taken out, and the loads are clustered by place in groups of at most
# RESET_TREE_FANOUT, level by level, each group behind one buffer at its centre (RESET_TREE_CELLS, by level from the
# leaves, the last repeated); sourced by the clock tree stage before timing repair
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# loads and buffers behind a net, through buffers
proc fanout_tree {net loads_var buffers_var} {
    upvar $loads_var loads $buffers_var buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend buffers [$inst getName]
            fanout_tree [output_net $inst] loads buffers
        } else {
            lappend loads $iterm
        }
    }
}

# the multiplexer after a synchronizer's second stage, through the buffers on the stage's output
proc reset_multiplexer {synchronizer} {
    set stage [$::block findInst "$synchronizer.second_stage\$_DFF_PN0_"]
    if {$stage eq "NULL"} { error "reset tree: no second stage in $synchronizer" }
    set net [[$stage findITerm Q] getNet]
    while 1 {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [output_net $inst]
            } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
        if {$next eq "NULL"} { error "reset tree: no multiplexer after $synchronizer" }
        set net $next
    }
}

proc place_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# groups of at most $size items {x y pin}, split in halves across the longer side
proc clusters {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

foreach synchronizer $::env(RESET_TREE_SYNCHRONIZERS) {
    set multiplexer [reset_multiplexer $synchronizer]
    set root [output_net $multiplexer]
    set loads {}
    set buffers {}
    fanout_tree $root loads buffers
    if {[llength $buffers] > 0} { remove_buffers {*}$buffers }

    set items {}
    foreach iterm $loads {
        lappend items [list {*}[place_of $iterm] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set level 0
    set added 0
    while {[llength $items] > $::env(RESET_TREE_FANOUT)} {
        set cells $::env(RESET_TREE_CELLS)
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set next {}
        foreach group [clusters $items $::env(RESET_TREE_FANOUT)] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            set buffer [insert_buffer -load_pins [get_pins [lmap item $group { lindex $item 2 }]] -buffer_cell $cell \
                            -location [list $x $y] -buffer_name reset_tree -net_name reset_tree]
            lappend next [list $x $y "[get_full_name $buffer]/A"]
            incr added
        }
        set items $next
        incr level
    }
    puts "reset tree: [$multiplexer getName] of $synchronizer, [llength $loads] loads, [llength $buffers] buffers\
          taken out, $added put in on $level levels"
}
