# slack of the clip unit's selection, of named registers, of the paths through a change's cells and of the scan links
# of a change's registers, on sign-off's layout and parasitics

set here $::env(SIGNOFF_DIR)
set corner $::env(PATH_CORNER)

# the libraries that sign-off read at this corner
set script [open $here/timing/func/$corner/sta.tcl]
regexp -line {^set ::so::libs (.*)$} [read $script] -> libraries
close $script
foreach lib [subst $libraries] { read_liberty $lib }
read_db $here/layout/final.odb
read_spef $here/parasitics/$corner.spef
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(PATH_REPORT) w]
set side $::env(PATH_SIDE)
puts $report "corner $corner, [expr {$side eq "max" ? "setup" : "hold"}], sign-off parasitics of $here"
puts $report [format "worst of the design: %.3f ns" [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]]

# the scale selection: the registered product T u and the decisions into the noise registers
if {![info exists ::env(PATH_SELECTION)] || $::env(PATH_SELECTION)} {
    foreach lane {0 1} {
        set from [get_cells -quiet "u_clip_unit.u_lane$lane.scaled_* u_clip_unit.u_lane$lane.region_delay\[11\]* u_clip_unit.u_lane$lane.floor_delay\[11\]*"]
        set path [find_timing_paths -from $from -to [get_cells u_clip_unit.u_lane$lane.noise*] -path_delay $side]
        puts $report [format "selection, lane %d: slack %.3f ns, %s to %s" $lane [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# the worst path into each named register
if {[info exists ::env(PATH_TO)]} {
    foreach name $::env(PATH_TO) {
        set path [find_timing_paths -to [get_pins $name/D] -path_delay $side]
        puts $report [format "into %s: slack %.3f ns, from %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]]]
    }
}

# the worst paths through any cell that the change added or used
set pattern [expr {[info exists ::env(PATH_THROUGH)] ? $::env(PATH_THROUGH) : "eco_*"}]
set added [get_cells -quiet $pattern]
if {[llength $added] > 0} {
    foreach path [find_timing_paths -through [get_pins -of_objects $added] -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
        puts $report [format "through %s: slack %.3f ns, %s to %s" $pattern [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
# the scan links into and out of each register that a change placed in a chain: from the register before it (or
# the scan_in port) to its SCD, and from it to the next register's SCD (or the scan_out port); a link that the
# constraints do not time at this side, or that misses, fails the run
set bad_links 0
set links 0
proc pattern {name} { string map {\[ \\[ \] \\]} $name }
if {[info exists ::env(PATH_SCAN_REPORT)]} {
    set chains {}
    set handle [open $::env(PATH_CHAINS)]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split [string trim $line] " "]
        dict set chains [lindex $fields 0] [lmap entry [lrange $fields 3 end] { regsub {:QN?$} $entry "" }]
    }
    close $handle
    set handle [open $::env(PATH_SCAN_REPORT)]
    while {[gets $handle line] >= 0} {
        if {![regexp {^scan (\S+): chain (\d+) } $line -> name chain]} continue
        set members [dict get $chains $chain]
        set index [lsearch -exact $members $name]
        if {$index < 0} { error "scan link: $name is not in chain $chain of $::env(PATH_CHAINS)" }
        if {$index > 0} {
            set before [lindex $members [expr {$index - 1}]]
            set from [get_pins [pattern $before]/CLK]
        } else {
            set before "scan_in\[$chain\]"
            set from [get_ports [pattern $before]]
        }
        if {$index + 1 < [llength $members]} {
            set after [lindex $members [expr {$index + 1}]]
            set to [get_pins [pattern $after]/SCD]
        } else {
            set after "scan_out\[$chain\]"
            set to [get_ports [pattern $after]]
        }
        foreach {label start end} [list "in " $from [get_pins [pattern $name]/SCD] "out" [get_pins [pattern $name]/CLK] $to] {
            set path [find_timing_paths -from $start -to $end -path_delay $side]
            incr links
            if {[llength $path] == 0} {
                set text "not timed"
                incr bad_links
            } else {
                set slack [get_property [lindex $path 0] slack]
                set text [format "slack %.3f ns" $slack]
                if {$slack < 0} { incr bad_links }
            }
            puts $report [format "scan link %s chain %d: %s -> %s -> %s: %s" $label $chain $before $name $after $text]
        }
    }
    close $handle
    puts $report [format "SCAN LINKS %s: %d links, %d not timed or missing" [expr {$bad_links ? "FAIL" : "PASS"}] \
        $links $bad_links]
}
close $report
puts [exec cat $::env(PATH_REPORT)]
if {$bad_links} { exit 1 }
