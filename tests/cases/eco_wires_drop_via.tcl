# The first via of the wires' text left out
set at [lsearch -glob $lines {techvia *}]
if {$at < 0} { error "no via in the sample" }
set lines [lreplace $lines $at $at]
