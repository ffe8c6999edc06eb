# muxed-D scan flops in place of the plain ones, stitched into chains after a first placement
set block [ord::get_db_block]
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swap {}
foreach pair $::env(SCAN_SWAP) {
    lassign [split $pair :] plain scan
    dict set swap $plain [[ord::get_db] findMaster $scan]
}

# the scan twin has two pins more, so each flop is built anew under its own name
set swapped 0
foreach old [$block getInsts] {
    set plain [[$old getMaster] getName]
    if {![dict exists $swap $plain]} continue
    set name [$old getName]
    $old rename "$name.plain"
    set inst [odb::dbInst_create $block [dict get $swap $plain] $name]
    foreach pin [$old getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            [$inst findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $old
    [$inst findITerm SCE] connect $enable
    # until stitching each flop shifts its own output, so no scan input floats
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr swapped
}

# synthesis ties low the test pin of the clock gates that it adds, so scan_en is wired there to open them for shift
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set test [$inst findITerm SCE]
    set driver [[$test getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} continue
    $test connect $enable
    incr opened
}

# tie cells left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} continue
    set net [[$inst findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
    }
}
puts "scan: $swapped flops swapped, $opened inferred clock gates opened by $::env(SCAN_ENABLE_PORT)"
