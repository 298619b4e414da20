# The first patch (rect line) of the wires' text left out
set at [lsearch -glob $lines {rect *}]
if {$at < 0} { error "no patch in the sample" }
set lines [lreplace $lines $at $at]
