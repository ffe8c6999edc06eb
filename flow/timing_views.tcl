# one corner a session, since a model written with several corners loaded takes the slow corner's clock-to-output
set ::clock_tree_built 1
foreach lib $::env(VIEW_LIB_FILES) { read_liberty $lib }
read_db $::env(INPUT_DB)

# the functional constraints without set_driving_cell, whose cell would otherwise enter every input arc
proc constraints_without_drivers {file} {
    set in [open $file]
    set lines {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        if {[regexp {^\s*source\s+(flow/\S+)\s*$} $line -> nested]} {
            lappend lines [constraints_without_drivers $nested]
            continue
        }
        lappend lines $line
    }
    close $in
    return [join $lines \n]
}
uplevel #0 [constraints_without_drivers $::env(VIEW_SDC)]

source $::env(SETRC_FILE)
set_thread_count $::env(THREADS)

# setRC.tcl gives the cuts a tenth of their resistance; the extraction takes the technology LEF's, as sign-off does
proc lef_cut_resistances {file} {
    set in [open $file]
    set layer ""
    set type ""
    set result {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set type ""; continue }
        if {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} { set type $kind; continue }
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} { dict set result $layer $ohms }
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} { set layer ""; set type "" }
    }
    close $in
    return $result
}
set cuts [lef_cut_resistances $::env(TECH_LEF)]
if {[dict size $cuts] == 0} { error "no cut resistance read from $::env(TECH_LEF)" }
dict for {layer ohms} $cuts {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} { error "cut layer $layer of the technology LEF is not in the database" }
    $tech_layer setResistance $ohms
    puts "views: $layer $ohms ohm a cut"
}
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(OUTPUT_SPEF)

# the corner's capacitance scale goes into the header's capacitance unit, as in sign-off's parasitics of the corner
set scale $::env(VIEW_CAP_SCALE)
set in [open $::env(OUTPUT_SPEF)]
set text [read $in]
close $in
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "no '*C_UNIT 1 PF' line in $::env(OUTPUT_SPEF)"
}
set out [open $::env(OUTPUT_SPEF) w]
puts -nonewline $out $text
close $out
read_spef $::env(OUTPUT_SPEF)
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(OUTPUT_LIB)
