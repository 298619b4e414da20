# One point of the wires' text moved by one track (36 nm) in x
set at [lsearch -glob [lrange $lines 100 end] {point *}]
set at [expr {$at + 100}]
lassign [lindex $lines $at] op id x y ext
lset lines $at [list point $id [expr {$x + 36}] $y $ext]
