# The first path line of the wires' text left out, so that its points lie outside any path
set at [lsearch -glob $lines {path *}]
if {$at < 0} { error "no path in the sample" }
set lines [lreplace $lines $at $at]
