#!/usr/bin/env tclsh
lassign $argv source port target
set text [read [set in [open $source]]]
close $in
regsub -all "(\[(,\]\\s*)\\\\?$port\\s*," $text {\1} text
regsub -all ",\\s*\\\\?$port\\s*\\)" $text ")" text
regsub -all "output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text
set out [open $target w]
puts -nonewline $out $text
close $out
