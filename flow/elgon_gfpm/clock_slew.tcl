# Elgon-GFPM clock slew on the global routes

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/elgon_gfpm/clock_settings.tcl
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set ::clock_tree_built 1
set corners {SS FF TT}
open_stage cts

# Route globally with the global route stage's settings
set_global_routing_layer_adjustment M2 0.5
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_progress "global route"

# Judge the clock pins at TT on the global routes. Placement estimates read 25 to 49 ps where
# run 22's routed leaves read 50 to 81 ps, and its global routes were the more pessimistic of
# the two (227 clock pins over 60 ps against 165 routed).
set aim 54.0
set clock_nets [clock_network_nets {core_clk reg_clk}]
set clock_pins [lsearch -all -inline -regexp [clock_net_inputs $clock_nets] {/CLK$}]
set slews [corner_slews $clock_pins TT]
if {[dict size $slews] != [llength $clock_pins]} { error "clock slew: read [dict size $slews] TT slews for [llength $clock_pins] clock pins" }
set slow [lmap {pin slew} $slews { if {$slew <= $aim} continue; set pin }]
puts [format "clock slew: %d of %d clock pins over %.0f ps at TT on the global routes, worst %.1f ps" [llength $slow] \
  [llength $clock_pins] $aim [tcl::mathfunc::max {*}[dict values $slews]]]

# Mend the nets over the aim. The new nets get their routes in the next stage, in a session of
# its own: in this one the incremental router crashed on them (GRT addDirtyNet), and a second
# global route left the parasitics inconsistent for the repairs (EST-0104).
if {[llength $slow]} {
  lassign [mend_clock_slew $clock_nets $slews $aim gr_ "clock slew"] copies levels buffers gates
  puts "clock slew: $copies clock nets split by copies, $levels given a level, $buffers new buffers, $gates gates enlarged"
  detailed_placement
}
check_placement -verbose
save_stage clock_slew
