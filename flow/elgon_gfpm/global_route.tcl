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

# Buffer each input port that meets logic directly, since the sign-off wants a buffer or pad at
# every port that switches. The placement's repair left the two reset inputs without one (run 22).
set port_buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {core_clk reg_clk}} continue
  set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {![llength $loads]} continue
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin] + $dbu), [$core xMax] - $dbu) / $dbu}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin] + $dbu), [$core yMax] - $dbu) / $dbu}]
  set name port_buffer_[regsub -all {[\[\]]} [$bterm getName] _]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  puts [format "global route: input %s buffered at (%.1f, %.1f) um" [$bterm getName] $x $y]
}
detailed_placement

# Route the clock nets first on the planned layers, then every signal net
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_progress "global route"

# Free the scan enable for hold repair, as at the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing

# Repair slew and capacitance on the routed wires, slew to 10% under the limit. Four read data
# pins of the TX FIFO's column 2 macros reached 346 ps at SS on run 22's routed wires, over 320.
repair_design -slew_margin 10 -verbose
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
