# Elgon-GFPM clock tree timing and repair

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/elgon_gfpm/clock_settings.tcl
source flow/elgon_gfpm/scan.tcl
source flow/elgon_gfpm/scan_order.tcl
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Time with the built tree; the port budgets follow the registers' new mean arrival
set ::clock_tree_built 1
open_stage clock_tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set root [$block findInst sram_clock_root]
set port [$block findBTerm core_clk]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set root_y [expr {[[$root getBBox] yMin] / double([$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_cells} { lappend macros $inst }
}

# Registers whose outputs reach the SRAM inputs
set sram_inputs {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend sram_inputs $iterm }
  }
}
set writers [register_fanin $sram_inputs]
set sram_pins [lmap inst $macros { string cat [$inst getName] /clk }]
puts "clock: [llength $writers] registers write the SRAMs"

# Delay the SRAM branch at its root until it leads those registers by the planned offset at SS
proc sram_offset {} {
  global writers sram_pins
  estimate_parasitics -placement
  return [expr {[mean_pin_latency $writers SS] - [mean_pin_latency $sram_pins SS]}]
}
# Aim at the middle of the window: the lead grew by 5 to 40 ps on the routed wires up to run 17,
# and fell by 7.1 ps in run 22
lassign $sram_lead_window lead_low lead_high
set lead_aim [expr {($lead_low + $lead_high) / 2.0}]
set lead_set_high [expr {$lead_aim + 7.5}]
set offset [sram_offset]
puts [format "clock: SRAM branch leads by %.1f ps at SS before delay" $offset]
# A lead short of the aim can only shrink the branch's own delay: try larger buffers along it
if {$offset < $lead_aim - 7.5} {
  set branch {}
  foreach inst [$block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} { lappend branch [$inst getName] }
  }
  set best [list [[[$block findInst sram_clock_root] getMaster] getName] $offset]
  foreach master {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
    foreach name $branch { replace_cell $name [lindex [get_lib_cells */$master] 0] }
    set trial [sram_offset]
    puts [format "clock: SRAM branch of %s leads by %.1f ps" $master $trial]
    if {abs($trial - $lead_aim) < abs([lindex $best 1] - $lead_aim)} { set best [list $master $trial] }
  }
  lassign $best master offset
  foreach name $branch { replace_cell $name [lindex [get_lib_cells */$master] 0] }
  set offset [sram_offset]
}
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set delays 0
while {$offset > $lead_set_high && $delays < 24} {
  set input_net [[[$root findITerm A] getNet] getName]
  disconnect_pin $input_net sram_clock_root/A
  add_clock_buffer sram_clock_delay$delays BUFx2_ASAP7_75t_L [expr {$port_x + 1.0}] $root_y
  connect_pin $input_net sram_clock_delay$delays/A
  connect_pin sram_clock_delay${delays}_out sram_clock_root/A
  set last sram_clock_delay$delays
  incr delays
  set offset [sram_offset]
  puts [format "clock: %d delay buffers, SRAM branch leads by %.1f ps" $delays $offset]

  # Near the window, try the other delay cells in the last place, since one buffer
  # moves the lead by more than the window is wide
  if {$offset > $lead_set_high + 10.0} continue
  set best [list BUFx2_ASAP7_75t_L $offset]
  foreach master $delay_masters {
    if {$master eq "BUFx2_ASAP7_75t_L"} continue
    replace_cell $last [lindex [get_lib_cells */$master] 0]
    set trial [sram_offset]
    puts [format "clock: last delay %s, SRAM branch leads by %.1f ps" $master $trial]
    if {abs($trial - $lead_aim) < abs([lindex $best 1] - $lead_aim)} { set best [list $master $trial] }
  }
  lassign $best master offset
  replace_cell $last [lindex [get_lib_cells */$master] 0]
  if {$offset > $lead_set_high} {
    replace_cell $last [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
    set offset [sram_offset]
  }
}
detailed_placement
puts [format "clock: SRAM branch leads its writing registers by %.1f ps at SS, %.1f ps at FF" $offset \
  [expr {[mean_pin_latency $writers FF] - [mean_pin_latency $sram_pins FF]}]]
report_clock_latency -scenes SS
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
report_progress "clock tree"

# Hold the tree to its limits: the spread and the latest register at SS, the port registers
# against the mean at SS and FF, and the SRAM lead at SS. A miss stops the stage.
set misses {}
estimate_parasitics -placement
sta::worst_slack_cmd max
set ports [port_registers {client_* framer_*}]
foreach corner {SS FF} {
  set latencies [register_latencies core_clk $corner]
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set port_values [lmap pin $ports { dict get $latencies $pin }]
  set port_low [tcl::mathfunc::min {*}$port_values]
  set port_high [tcl::mathfunc::max {*}$port_values]
  puts [format "clock: %s, %d registers from %.1f to %.1f ps (spread %.1f), mean %.1f; %d port registers from %.1f to %.1f ps" \
    $corner [llength $values] $low $high [expr {$high - $low}] $mean [llength $ports] $port_low $port_high]
  if {$corner eq "SS" && $high - $low > $clock_spread_limit} { lappend misses [format "spread %.1f ps at SS" [expr {$high - $low}]] }
  if {$corner eq "SS" && $high > $clock_insertion_limit} { lappend misses [format "latest register %.1f ps at SS" $high] }
  set port_error [expr {max($port_high - $mean, $mean - $port_low)}]
  if {$port_error > $clock_port_match} { lappend misses [format "port registers %.1f ps from the mean at %s" $port_error $corner] }
}
if {$offset < $lead_low || $offset > $lead_high} { lappend misses [format "SRAM lead %.1f ps at SS" $offset] }
if {[llength $misses]} { error "clock: the tree misses its limits: [join $misses {, }]" }
puts "clock: the tree meets its limits"

# Order each chain by clock leaf, now that the leaves are known
scan_reorder_by_leaf 15 5.0

# Free the scan enable in this session, so that the shift paths get hold repair as well.
# Its setup is left out, as at placement.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_max_passes -skip_last_gasp -verbose
detailed_placement
estimate_parasitics -placement
report_progress "repair_timing setup"
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
estimate_parasitics -placement
report_progress "repair_timing hold"
puts [format "clock: worst hold slack at FF %.1f ps" [expr {[sta::worst_slack_scene [lindex [get_scenes FF] 0] min] * 1e12}]]

check_placement -verbose
save_stage cts
report_stage cts
