# Elgon-GFPM global routing

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set ::clock_tree_built 1
open_stage clock_slew

# Leave half of M2 to the router's pin access. With the platform's 0.25 on every layer, M2 held
# two thirds of the first detailed-route pass's 64,077 violations; with 0.5 on M2, the same
# clock-tree database gave 52,244 after that pass and no global-route overflow (run 09).
set_global_routing_layer_adjustment M2 0.5

# Route the clock nets first on the planned layers, then every signal net
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_progress "global route"

# Free the scan enable for hold repair, as at the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing

# Repair slew and capacitance on the routed wires
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
report_progress "repair_design"

# Repair setup to a margin, since routing cost 6 to 19 ps of setup in runs 11, 12 and 17. Every
# violating endpoint gets up to ten passes here: with the placement's 5% and three passes run 21
# ended at -8.6 ps, and on its database these settings reached +22.1 ps in 70 s.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_progress "repair_timing"

# Repair hold at both corners on the global routes, 15 ps above the limit. Routed hold was 3.5 ps
# worse than global-route hold in run 17 and 8.1 ps worse in run 22 (-4.2 against -12.3 ps at FF).
repair_timing -hold -hold_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_hold.rpt
estimate_parasitics -global_routing
report_progress "repair_timing hold"
puts [format "global route: worst hold slack at FF %.1f ps" [expr {[sta::worst_slack_scene [lindex [get_scenes FF] 0] min] * 1e12}]]

# Tie the supply pins of the buffers added since the power grid, so that the database stands alone
global_connect
check_placement -verbose
save_stage global_route
report_stage global_route
