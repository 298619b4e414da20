# The first branch of the wires' text left out, with the lines that follow it on that branch
set at [lsearch -glob $lines {branch junction *}]
set end $at
while {[lindex $lines [expr {$end + 1}] 0] ni {branch end path}} { incr end }
set lines [lreplace $lines $at $end]
