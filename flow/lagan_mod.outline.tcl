# written by flow/outline.tcl from the synthesized area of the RTL at freeze (commit 56a1586)
# cell area 761867 um2 over 1462766 um2 of rows, 52.08%
set die_area {0 0 3926.88 1065.96}
set core_area {4.80 3.78 3922.08 1062.18}
