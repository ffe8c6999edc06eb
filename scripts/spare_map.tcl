foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc um {value} { ord::dbu_to_microns $value }

# pool list, as the pool stage writes it: one spare a line, "NAME MASTER CLUSTER" separated by blanks, with
# blank lines and lines starting with # left out
set pool {}
set in [open $::env(SPARE_LIST)]
set number 0
while {[gets $in line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line - name master cluster]} {
        error "spare map: line $number of $::env(SPARE_LIST) is not NAME MASTER CLUSTER: $line"
    }
    if {[dict exists $pool $name]} {
        error "spare map: $name is listed twice in $::env(SPARE_LIST)"
    }
    dict set pool $name [list $master $cluster]
}
close $in
if {[dict size $pool] == 0} {
    error "spare map: no spare in $::env(SPARE_LIST)"
}

# the clock port behind a clock pin, back through the tree's buffers and inverters and the clock gates
proc clock_source {pin} {
    for {set step 0} {$step < 100} {incr step} {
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
    error "spare map: no clock port within 100 cells of [[$pin getInst] getName]"
}

# a spare is used once an input is on a net that no tie cell drives, or an output has a load
# the pool joins its scan flops to the clock tree and the scan chains, so their clock and scan pins are left
# out, and so are loads of their outputs that reach only scan inputs, through the chain's buffers
# a tie cell is used only where it ties a pin outside the pool
set tie_masters {sg13g2_tiehi sg13g2_tielo}
proc tie_driven {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] in $::tie_masters} { return 1 }
    }
    return 0
}
proc has_load {net tie} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] ne "INPUT"} { return 1 }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        if {!$tie || ![string match spare_* [[$pin getInst] getName]]} { return 1 }
    }
    return 0
}
proc chain_only {net depth} {
    if {$depth > 20} { return 0 }
    foreach port [$net getBTerms] {
        if {[$port getIoType] ne "INPUT" && ![string match scan_out* [$port getName]]} { return 0 }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SCD"} continue
        set inputs 0
        set outputs {}
        foreach other [[$pin getInst] getITerms] {
            if {[$other isInputSignal]} { incr inputs }
            if {[$other isOutputSignal]} { lappend outputs $other }
        }
        if {$inputs != 1 || [llength $outputs] != 1} { return 0 }
        set next [[lindex $outputs 0] getNet]
        if {$next ne "NULL" && ![chain_only $next [expr {$depth + 1}]]} { return 0 }
    }
    return 1
}
proc is_used {inst} {
    set tie [expr {[[$inst getMaster] getName] in $::tie_masters}]
    set scan [expr {[$inst findITerm SCE] ne "NULL"}]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$pin isInputSignal]} {
            if {$scan && [[$pin getMTerm] getName] in {CLK SCE SCD}} continue
            if {![tie_driven $net]} { return 1 }
        } elseif {[$pin isOutputSignal]} {
            if {$scan ? ![chain_only $net 0] : [has_load $net $tie]} { return 1 }
        }
    }
    return 0
}

# spare map, one row a spare by name
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set spares [$inst getName] $inst }
}
set out [open $::env(SPARE_MAP) w]
puts $out "instance,master,clock,x_um,y_um,cluster,used"
set used 0
foreach name [lsort [dict keys $spares]] {
    set inst [dict get $spares $name]
    set master [[$inst getMaster] getName]
    set clock_pin [$inst findITerm CLK]
    set clock [expr {$clock_pin eq "NULL" ? "" : [clock_source $clock_pin]}]
    lassign [$inst getLocation] x y
    set cluster [expr {[dict exists $pool $name] ? [lindex [dict get $pool $name] 1] : ""}]
    set state no
    if {[is_used $inst]} {
        set state yes
        incr used
        puts "used $name $master, cluster $cluster"
    }
    puts $out [join [list $name $master $clock [format %.3f [um $x]] [format %.3f [um $y]] $cluster $state] ,]
}
close $out
puts "spare map: $::env(SPARE_MAP), [dict size $spares] spares, $used used"

# the layout's spares against the pool list, by name and master
puts "spares: [dict size $spares] in the layout, [dict size $pool] in the pool list"
foreach name [lsort [dict keys $pool]] {
    if {![dict exists $spares $name]} {
        fail "$name is in the pool list but not in the layout"
        continue
    }
    set master [lindex [dict get $pool $name] 0]
    set found [[[dict get $spares $name] getMaster] getName]
    if {$found ne $master} {
        fail "$name is a $found in the layout, a $master in the pool list"
    }
}
foreach name [lsort [dict keys $spares]] {
    if {![dict exists $pool $name]} {
        fail "$name is in the layout but not in the pool list"
    }
}

if {$failures > 0} {
    puts "spare map: $failures failures"
    exit 1
}
puts "spare map: pass"
