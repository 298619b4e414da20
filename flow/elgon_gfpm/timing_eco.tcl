# Elgon-GFPM timing ECO, second part: route the nets that the repairs changed, fill, and time

source flow/elgon_gfpm/setup.tcl
source flow/elgon_gfpm/fillers.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
set thread_count 8
set ::clock_tree_built 1
open_stage eco_repair
set block [ord::get_db_block]

# Take the guides off every net that keeps its wires. With a guide, the router lays a net again
# over its old wires, at the cost and memory of a whole route (runs/14).
set kept 0
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    if {[llength [$net getGuides]] > 0} {
      $net clearGuides
      incr kept
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr to_route
  }
}
puts "timing ECO: guides taken off $kept routed nets, $to_route nets to route"

# The router keeps the wires that stand and lays the nets that eco_repair stripped, along their
# new guides. A pin with no access point (DRT-1231) on a net that was not touched has stopped such
# a route before: then that net's wires go too, and the router runs again, at most three times.
set tries 0
while {1} {
  incr tries
  if {![catch {
    detailed_route -output_drc $report_dir/timing_eco_drc.rpt \
      -droute_end_iter 10 -drc_report_iter_step 1 -verbose 1
  } message]} break
  puts "timing ECO: detailed route stopped: $message"
  if {$tries >= 3 || ![regexp {DRT-1231} $message]} { error $message }
  set nets [regexp -all -inline {net\s+(\S+)} $message]
  set stripped 0
  foreach {match name} $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr stripped }
  }
  if {$stripped == 0} { error $message }
  puts "timing ECO: took the wires off $stripped more nets, route again"
}
check_antennas -report_file $report_dir/timing_eco_antennas.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose

# Time the result on its extracted wires, in the sign-off's func mode
extract_routed $build_dir/timing_eco.spef
set ss [lindex [get_scenes SS] 0]
set ff [lindex [get_scenes FF] 0]
puts [format "timing ECO routed: setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at SS, %.1f ps at FF, %d instances" \
  [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}] \
  [expr {[sta::worst_slack_scene $ss min] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}] \
  [llength [$block getInsts]]]
save_stage timing_eco
tee -file $report_dir/timing_eco.timing.rpt -quiet { report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -format end }
tee -append -file $report_dir/timing_eco.timing.rpt -quiet { report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -format end }
