# latest and earliest arrival at every output port of a sign-off run's layout, at one corner, on the parasitics of
# PORT_SPEF (sign-off's own, or a hand-off view's), for the comparison of the views with sign-off's timing

set here $::env(SIGNOFF_DIR)
set corner $::env(PATH_CORNER)

# the libraries that sign-off read at this corner
set script [open $here/timing/func/$corner/sta.tcl]
regexp -line {^set ::so::libs (.*)$} [read $script] -> libraries
close $script
foreach lib [subst $libraries] { read_liberty $lib }
read_db $here/layout/final.odb
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

# on standard output, where report_checks writes
puts "# corner $corner, parasitics $::env(PORT_SPEF)"
foreach port [get_ports -filter "direction == output"] {
    foreach side {max min} {
        puts "PORT [get_full_name $port] $side"
        report_checks -to $port -path_delay $side -format end -digits 4
    }
}
