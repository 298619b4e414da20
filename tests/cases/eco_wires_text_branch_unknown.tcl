# A branch from a point id that its net has not laid, after the first point of the text
set at [lsearch -glob $lines {point *}]
if {$at < 0} { error "no point in the sample" }
set lines [linsert $lines [expr {$at + 1}] {branch junction 999999 1000000 M2 ROUTED - -}]
