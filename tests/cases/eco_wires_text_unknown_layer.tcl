# A path on a layer that the technology lacks
set at [lsearch -glob $lines {path *}]
if {$at < 0} { error "no path in the sample" }
set lines [lreplace $lines $at $at [lreplace [lindex $lines $at] 1 1 M10]]
