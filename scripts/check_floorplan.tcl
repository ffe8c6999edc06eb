foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PLACED_DEF)
source flow/columns.tcl

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc um {value} { ord::dbu_to_microns $value }

# one section of a DEF file, as text
proc def_section {file name} {
    set in [open $file]
    set text [read $in]
    close $in
    set start [string first "\n$name " $text]
    if {$start < 0} { return "" }
    return [string range $text $start [string first "\nEND $name" $text $start]]
}

# cells of the netlist before placement, by name
set netlist_cells {}
foreach {- name} [regexp -all -inline {\n\s*- (\S+) } [def_section $::env(FLOORPLAN_DEF) COMPONENTS]] {
    dict set netlist_cells $name 1
}

# utilization, the netlist's cells and the spares at their placed size over the rows free of macros and halos
# cells that placement added (repair, and later taps, fill and the clock tree) are left out by name, but the
# spare pool (spare_*) is counted, since its cells keep their sites in every revision
set cell_area 0.0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[dict exists $netlist_cells [$inst getName]]} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * ($cell_area + $spare_area) / $row_area}]
set target $::env(CORE_UTILIZATION)
set tolerance $::env(CORE_UTILIZATION_TOLERANCE)
puts [format "spare cells %d, %.0f um2 (%.2f%%)" $spares $spare_area [expr {100.0 * $spare_area / $row_area}]]
puts [format "utilization %.2f%% (%.0f of %.0f um2, spares included), target %s +- %s" $utilization \
    [expr {$cell_area + $spare_area}] $row_area $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
    fail "utilization [format %.2f $utilization]% is outside $target +- $tolerance%"
}

# macros by master, orientation and place, inside the core and apart
set core [$block getCoreArea]
set boxes {}
foreach {path master column row} $column_macros {
    if {[catch {find_macro $path $master} inst]} {
        fail $inst
        continue
    }
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ne [dict get $row_orientation $row]} {
        fail "$path is $orientation, not [dict get $row_orientation $row] in the $row row"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$path lies outside the core"
    }
    if {($row eq "north" && [$box yMax] != [$core yMax]) || ($row eq "south" && [$box yMin] != [$core yMin])} {
        fail "$path is not against the core's $row edge"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$path overlaps $other"
        }
    }
    lappend boxes $path $box
}

# no standard cell nearer a macro than its halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach {path box} $boxes {
        if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
            [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
            if {[incr intruders] <= 5} {
                fail "[$inst getName] lies within the halo of $path"
            }
        }
    }
}
if {$intruders > 5} {
    fail "$intruders cells in all lie within halos"
}

# pin sides by interface
lassign [column_span 5] converter_west converter_east
set pin_column_east [expr {[um [$core xMin]] + $::env(PIN_COLUMN_WIDTH)}]
set die [$block getDieArea]
set sides {
    west  {^(clk|rst_n|ring_.*|test_mode|scan_en|scan_in.*|scan_out.*)$}
    north {^cell_}
    south {^iq_}
    east  {^sym_strobe$}
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side south
    }
    set expected ""
    foreach {edge pattern} $sides {
        if {[regexp $pattern $name]} { set expected $edge }
    }
    if {$side ne $expected} {
        fail "port $name is on the $side edge, not the $expected edge"
    } elseif {$side eq "north" && $x > $pin_column_east} {
        fail "port $name lies east of the pins column"
    } elseif {$side eq "south" && ($x < $converter_west || $x > $converter_east)} {
        fail "port $name lies outside column 5"
    }
    if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
        fail "port $name is on [[$box getTechLayer] getName]"
    }
}

# routing layers, signals up to Metal5 and supply pins on TopMetal1
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER)"
}
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin of [$net getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} [def_section $::env(PLACED_DEF) NETS]] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
        fail "a signal net is routed on $layer"
        break
    }
}

# scan flops
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbp} $master]} {
        incr plain
    } elseif {[regexp {^sg13g2_sdfrbp} $master]} {
        incr scan
    }
}
puts "scan flops $scan, plain flops $plain"
if {$plain > 0} {
    fail "$plain flops have no scan mux"
}

if {$failures > 0} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
