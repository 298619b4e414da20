# The first net's end line left out, so that the next net opens inside it
set at [lsearch -exact $lines end]
if {$at < 0} { error "no end in the sample" }
set lines [lreplace $lines $at $at]
