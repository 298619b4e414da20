# Elgon-GFPM timing ECO, first part: repairs on the routed and filled database

source flow/elgon_gfpm/setup.tcl
source flow/elgon_gfpm/fillers.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/parasitics.tcl
source flow/lib/incremental_route.tcl
source flow/elgon_gfpm/clock_settings.tcl
# TT joins the corners, to judge clock slew where the sign-off limits it
set corners {SS FF TT}
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set ::clock_tree_built 1
open_routed_stage fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir

# Settings of this ECO. The SRAM lead's window is the clock tree stage's (clock_settings.tcl).
set sram_lead_aim 112.0
set clock_slew_aim 56.0
set unbuffered_ports {core_rst_n reg_rst_n framer_rx_data[105]}
set port_buffer BUFx4_ASAP7_75t_L
set hold_margin 10.0

# Time the routed wires from the fill stage's extraction, never from one made here: this database
# is routed again in the second part, and the extractor would drop its patches. The SDC follows
# the SPEF, because its port budgets count from the mean clock arrival at the time it is read.
foreach corner $corners { read_spef -corner $corner $build_dir/fill.spef }
read_sdc $func_sdc
remove_fillers
proc report_slack {step} {
  set ss [lindex [get_scenes SS] 0]
  set ff [lindex [get_scenes FF] 0]
  puts [format "timing ECO %s: setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at SS, %.1f ps at FF, %d instances" $step \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}] \
    [expr {[sta::worst_slack_scene $ss min] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}] \
    [llength [[ord::get_db_block] getInsts]]]
}
report_slack "routed, func mode"

# Free the scan enable as at the clock tree stage, so that the shift paths get hold repair too.
# Shift runs at 100 MHz, so their setup is left out.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_slack "routed, scan enable free"

# Note every net's pins, every cell's place and master, to find what the edits touch
eco_snapshot

# Legalize once on the placement as it stands, which moves nothing: insert_buffer stops on a
# floating point exception unless the detailed placer has run in the session
detailed_placement

# Every edit below is made in the global router's incremental mode, which gives each changed net
# a new guide at its end. Without it, the first cell that the resizer swapped stopped OpenROAD
# (signal 11 in grt::GlobalRouter::addDirtyNet, runs/16).
global_route -start_incremental

# 1. SRAM lead (the specification: 100 to 130 ps at SS on the routed wires, aimed near its middle
# here, since the ECO's clock edits below and the delay cells move the writers by a few ps). The
# branch is the root at the clock pin, one buffer over each FIFO's macros and one for each pin
# channel, all LVT on run 22. On its routed wires it led by 95.8 ps at SS, 4.2 ps short, with
# 169 ps of slew at the input of one FIFO buffer at TT, behind 220 um of wire from the root. The
# SLVT twin of each buffer keeps its footprint and its wires; a larger buffer needs its nets
# routed again. Each round tries every branch buffer in each master and keeps the one change that
# brings the lead nearest the aim, until the lead is within 3 ps of the aim or no change helps.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_cells} { lappend macros $inst }
}
set sram_inputs {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend sram_inputs $iterm }
  }
}
set writers [register_fanin $sram_inputs]
set sram_pins [lmap inst $macros { string cat [$inst getName] /clk }]
proc sram_lead {corner} {
  global writers sram_pins
  return [expr {[mean_pin_latency $writers $corner] - [mean_pin_latency $sram_pins $corner]}]
}
set lead [sram_lead SS]
puts [format "timing ECO: SRAM branch leads by %.1f ps at SS, %.1f ps at FF before" $lead [sram_lead FF]]
set branch_buffers [lsort [lmap inst [$block getInsts] { if {![string match sram_clock_* [$inst getName]]} continue; $inst getName }]]
set branch_masters {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
lassign $sram_lead_window lead_low lead_high
for {set round 1} {$round <= 6 && abs($lead - $sram_lead_aim) > 3.0} {incr round} {
  set best [list "" "" $lead]
  foreach name $branch_buffers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    foreach trial $branch_masters {
      if {$trial eq $master} continue
      replace_cell $name [lindex [get_lib_cells */$trial] 0]
      set trial_lead [sram_lead SS]
      if {abs($trial_lead - $sram_lead_aim) < abs([lindex $best 2] - $sram_lead_aim)} { set best [list $name $trial $trial_lead] }
    }
    replace_cell $name [lindex [get_lib_cells */$master] 0]
  }
  lassign $best name master trial_lead
  if {$name eq ""} break
  replace_cell $name [lindex [get_lib_cells */$master] 0]
  set lead $trial_lead
  puts [format "timing ECO: round %d, %s as %s, SRAM branch leads by %.1f ps at SS" $round $name $master $lead]
}
set lead [sram_lead SS]
puts [format "timing ECO: SRAM branch leads by %.1f ps at SS (window %.0f to %.0f ps), %.1f ps at FF" $lead $lead_low $lead_high [sram_lead FF]]
foreach name $branch_buffers { puts "timing ECO: SRAM branch buffer $name [[[$block findInst $name] getMaster] getName]" }

# 2. Clock pins that see a slow edge. The sign-off's limit is 60 ps at TT. On run 22's routed wires
# 165 of 29,960 clock pins were over it at TT, on 17 nets: leaves of 36 to 40 registers, clock gates
# of 12, and two nets of the gate tree that the gate copies and the leaf balancing stretched over
# 105 and 268 um. Each net with a clock pin over the aim at TT is mended once, on its routed
# wires. A net under a clock gate gets a larger gate. A net under a buffer has its sinks split into
# groups of at most 24 within 30 um. Where every group lies within 25 um of the buffer, each group
# away from it gets a copy of the buffer at its centre, fed from the buffer's own input, which then
# grows by no more than that. Otherwise a copy fed from the buffer's input would carry the long
# wire one level up, to the input of every copy (design review, row K1), so each group gets a
# new buffer at its centre fed from the buffer's output, and the long wire ends at buffer inputs,
# which are not clock pins. Every sink of such a net then sits one buffer lower, so that the net's
# sinks stay together. The arrivals that move are timed again in the hold step below (row K4).
set clock_nets [clock_network_nets {core_clk reg_clk}]
set clock_pins {}
foreach net $clock_nets {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} { lappend clock_pins [[$term getInst] getName]/CLK }
  }
}
set tt_slews [corner_slews $clock_pins TT]
if {[dict size $tt_slews] != [llength $clock_pins]} {
  error "timing ECO: read [dict size $tt_slews] TT slews for [llength $clock_pins] clock pins"
}
set slow_pins [llength [lmap {pin slew} $tt_slews { if {$slew <= $clock_slew_aim} continue; set pin }]]
puts "timing ECO: $slow_pins of [llength $clock_pins] clock pins over $clock_slew_aim ps at TT before the clock edits"
lassign [mend_clock_slew $clock_nets $tt_slews $clock_slew_aim "" "timing ECO"] sibling_nets level_nets new_buffers larger_gates
puts "timing ECO: $sibling_nets clock nets split by copies, $level_nets given a level of buffers, $new_buffers new buffers, $larger_gates clock gates enlarged"

# The routed wires time every net that stands. The resizer has no estimate for a net that it
# changes here: it lost the old wire's delay with each hold buffer, and read no global route on
# nets whose pins share one routing cell (RSZ-0074). So setup is repaired by sizing alone, which
# keeps every net, and slew and hold by cells counted from the slack before the edits.

# 3. Inputs that reach logic with no buffer between: a buffer at each port
foreach port $unbuffered_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "timing ECO: no port $port" }
  set net [get_nets [[$bterm getNet] getName]]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  set name port_buffer_[regsub -all {[\[\]]} $port _]
  insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */$port_buffer] 0] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  puts [format "timing ECO: %s buffered by %s at (%.1f, %.1f) um" $port $name $x $y]
}
report_slack "clock and port edits"

# 4. Setup by Vt swaps and larger cells only
repair_timing -setup -sequence "vt_swap,sizeup" -repair_tns $repair_tns_percent -max_passes $repair_max_passes \
  -skip_last_gasp -verbose
report_slack "setup repair"

# 5. Data slew: a buffer halfway along each net whose far pin sees a slow edge (limit 320 ps)
# The worst slew at a pin over every corner, in ps
proc pin_slew {name} {
  return [expr {[get_property [get_pins $name] slew_max] * 1.0}]
}
set slew_aim 290.0
set slew_buffer BUFx6f_ASAP7_75t_L
set slow_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set worst 0.0
  set far ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term; continue }
    if {![$term isInputSignal]} continue
    set slew [pin_slew [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$slew > $worst} { set worst $slew; set far $term }
  }
  if {$driver ne "" && $worst > $slew_aim} { lappend slow_nets [list $net $driver $far $worst] }
}
set slew_buffers 0
foreach item $slow_nets {
  lassign $item net driver far worst
  set from [[$driver getInst] getLocation]
  set to [[$far getInst] getLocation]
  set x [expr {([lindex $from 0] + [lindex $to 0]) / 2.0 / $dbu}]
  set y [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu}]
  set name slew_buffer_$slew_buffers
  insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells */$slew_buffer] 0] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  incr slew_buffers
  puts [format "timing ECO: net %s, %.1f ps at %s/%s, buffered by %s at (%.1f, %.1f) um" [$net getName] $worst \
    [[$far getInst] getName] [[$far getMTerm] getName] $name $x $y]
}
puts "timing ECO: $slew_buffers slew buffers"

# 6. Hold: a chain of delay cells in front of each endpoint that misses, long enough at both
# corners by the cell's smallest delay in its tables, and never more than the endpoint's setup
# slack at SS allows by the cell's delay at its largest load in use here
set hold_cell HB4xp67_ASAP7_75t_L
set hold_cell_delay {FF 28.5 SS 50.3}
set hold_cell_setup_delay 80.0
set setup_margin 20.0
proc end_slacks {side scene limit} {
  set slacks {}
  foreach end [sta::find_timing_paths -path_delay $side -scenes [get_scenes $scene] -group_path_count 10000000 \
      -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack >= $limit} continue
    set name [get_full_name [$end pin]]
    if {![dict exists $slacks $name] || [dict get $slacks $name] > $slack} { dict set slacks $name $slack }
  }
  return $slacks
}
set hold_slacks [dict create FF [end_slacks min FF $hold_margin] SS [end_slacks min SS $hold_margin]]
set hold_pins [lsort -unique [concat [dict keys [dict get $hold_slacks FF]] [dict keys [dict get $hold_slacks SS]]]]
set setup_slacks [end_slacks max SS 1e9]
puts "timing ECO: [llength $hold_pins] endpoints under $hold_margin ps of hold slack at FF or SS"
set hold_cells 0
set short 0
foreach name $hold_pins {
  set count 0
  foreach corner {FF SS} {
    if {![dict exists $hold_slacks $corner $name]} continue
    set need [expr {$hold_margin - [dict get $hold_slacks $corner $name]}]
    set count [expr {max($count, int(ceil($need / [dict get $hold_cell_delay $corner])))}]
  }
  set pin [get_pins $name]
  if {[$pin is_top_level_port]} continue
  if {[dict exists $setup_slacks $name]} {
    set room [expr {int(floor(([dict get $setup_slacks $name] - $setup_margin) / $hold_cell_setup_delay))}]
    if {$room < $count} {
      incr short
      puts [format "timing ECO: %s takes %d delay cells where hold wants %d" $name [expr {max($room, 0)}] $count]
      set count [expr {max($room, 0)}]
    }
  }
  set term [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [list $pin] -buffer_cell [lindex [get_lib_cells */$hold_cell] 0] -location [list $x $y] \
      -buffer_name hold_delay_$hold_cells -net_name hold_delay_${hold_cells}_net
    incr hold_cells
  }
}
puts "timing ECO: $hold_cells delay cells on [llength $hold_pins] endpoints, $short of them held short by setup"
report_slack "hold cells (new nets without wire)"

# Legalize the new and resized cells, take the wires off every net that they touch, and give
# those nets guides. Every other net keeps its wires for the router in the second part.
eco_legalize
set changed [eco_release_nets]
global_route -end_incremental -congestion_report_file $report_dir/eco_repair_congestion.rpt
eco_check_guides $changed

lassign [slvt_share] slvt cells
puts [format "timing ECO: %d of %d cells SLVT (%.1f%%), utilization %.1f%% of the placeable area" $slvt $cells \
  [expr {100.0 * $slvt / $cells}] [expr {[placeable_utilization] * 100}]]
save_stage eco_repair
tee -file $report_dir/eco_repair.timing.rpt -quiet { report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -format end }
tee -append -file $report_dir/eco_repair.timing.rpt -quiet { report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -format end }
