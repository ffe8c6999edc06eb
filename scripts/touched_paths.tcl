# slack of the clip unit's selection, of named registers and of the paths through a change's cells, on sign-off's
# layout and parasitics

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
close $report
puts [exec cat $::env(PATH_REPORT)]
