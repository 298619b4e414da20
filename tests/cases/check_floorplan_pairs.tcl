# Odd macros of RX columns 0 and 1 swapped

set first ""
set second ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq "u_rx_fifo.u_banks.g_column\[0\].u_odd.u_macro"} { set first $inst }
  if {$name eq "u_rx_fifo.u_banks.g_column\[1\].u_odd.u_macro"} { set second $inst }
}
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
set first_location [$first getLocation]
$first setLocation {*}[$second getLocation]
$second setLocation {*}$first_location
