# Elgon-GFPM closure ECO on the timing ECO's routed database: the setup and hold misses that
# remain on the routed wires. Setup is repaired by Vt swaps and larger cells, and a chain of
# delay cells goes in front of each endpoint that misses hold at SS or FF, as in the timing ECO,
# but counted from the extracted wires of the routed layout. Every other cell stays where it is.
# The nets whose pins change lose their wires and are routed in the router's second session
# (eco_fix.tcl), with every other net held, together with each net that the router's checker
# marks; fill, extraction and timing follow.

source flow/elgon_gfpm/setup.tcl
source flow/elgon_gfpm/fillers.tcl
source flow/elgon_gfpm/eco_wires.tcl
source flow/elgon_gfpm/eco_wires_check.tcl
source flow/elgon_gfpm/eco_guides.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
set thread_count 8
set ::clock_tree_built 1
set_thread_count $thread_count
load_libraries
read_db $build_dir/timing_eco.odb
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $build_dir/closure_route
file mkdir $work $report_dir

# Settings of this ECO: the timing ECO's hold cell, delays and margins
set hold_margin 10.0
set hold_cell HB4xp67_ASAP7_75t_L
set hold_cell_delay {FF 28.5 SS 50.3}
set hold_cell_setup_delay 80.0
set setup_margin 20.0

# Time the routed wires from the timing ECO's own extraction of them. The SDC follows the SPEF:
# its port budgets count from a pin at the mean clock arrival that it picks as it is read, and
# read before the wires it picked one that the wires then put at 587 ps where the registers are
# clocked at about 425 ps, which gave the flow -104.2 ps at the client RX data registers and
# missed reset bounds that the sign-off does not see. Read after the SPEF, the flow's slack is
# the sign-off's: -43.8 ps setup at SS, -13.8 ps hold at SS and -64.7 ps at FF on run 15's layout.
# The scan enable is left free as at the clock tree stage, so that shift paths get hold repair
# too (shift runs at 100 MHz).
foreach corner $corners { read_spef -corner $corner $build_dir/timing_eco.spef }
read_sdc $func_sdc
set_dont_use $platform_dont_use
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
proc report_slack {step} {
  set ss [lindex [get_scenes SS] 0]
  set ff [lindex [get_scenes FF] 0]
  puts [format "closure ECO %s: setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at SS, %.1f ps at FF, %d instances" $step \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}] \
    [expr {[sta::worst_slack_scene $ss min] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}] \
    [llength [[ord::get_db_block] getInsts]]]
}
report_slack "routed"

# Every net's pins and every cell's place, to find what the edits touch
remove_fillers
proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]]
}
set before_pins {}
foreach net [$block getNets] { dict set before_pins [$net getName] [net_pins $net] }
set before_cells {}
set before_locations {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [$inst getPlacementStatus]
  dict set before_locations [$inst getName] [$inst getLocation]
}
# insert_buffer stops on a floating point exception unless the detailed placer has run in the
# session; on the placement as it stands it moves nothing
detailed_placement
# Without the global router's incremental mode, the first cell that the resizer swapped stopped
# OpenROAD (signal 11 in grt::GlobalRouter::addDirtyNet, from dbInst::swapMaster), as the
# timing ECO's first part avoids. Its guides are not used: the changed nets get guides from
# their own wires below.
global_route -start_incremental

# Setup: Vt swaps and larger cells only. A swap between Vt flavours keeps the cell's pins and
# its wires; a larger cell loses the wires of its nets, which are routed again below.
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
repair_timing -setup -sequence "vt_swap,sizeup" -repair_tns $repair_tns_percent -max_passes $repair_max_passes \
  -skip_last_gasp -verbose
set swapped 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} continue
  set before [dict get $masters_before $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $before {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $after {}]} {
    incr swapped
  } else {
    dict set resized $name 1
  }
}
puts "closure ECO: setup repair swapped the Vt of $swapped cells and resized [dict size $resized]"
report_slack "setup repair"

# Hold: a chain of delay cells in front of each endpoint that misses, long enough at both
# corners by the cell's smallest delay in its tables, and never more than the endpoint's setup
# slack at SS allows by the cell's delay at its largest load in use here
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
puts "closure ECO: [llength $hold_pins] endpoints under $hold_margin ps of hold slack at FF or SS"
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
      puts [format "closure ECO: %s takes %d delay cells where hold wants %d" $name [expr {max($room, 0)}] $count]
      set count [expr {max($room, 0)}]
    }
  }
  set term [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [list $pin] -buffer_cell [lindex [get_lib_cells */$hold_cell] 0] -location [list $x $y] \
      -buffer_name closure_hold_$hold_cells -net_name closure_hold_${hold_cells}_net
    incr hold_cells
  }
}
puts "closure ECO: $hold_cells delay cells on [llength $hold_pins] endpoints, $short of them held short by setup"
report_slack "hold cells (new nets without wire)"

# Legalize the new and resized cells only: every other cell is locked meanwhile
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict exists $resized $name]} continue
  set status [dict get $before_cells $name]
  if {$status in {PLACED SUGGESTED}} {
    $inst setPlacementStatus LOCKED
    lappend unlocked [list $inst $status]
  }
}
detailed_placement
foreach item $unlocked { lassign $item inst status; $inst setPlacementStatus $status }
check_placement -verbose
global_connect
global_route -end_incremental

# The nets whose pins changed lose their wires. Their guides come from those wires and their
# cells (flow/elgon_gfpm/eco_guides.tcl), since no global route has seen the new cells.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [net_pins $net]} continue
  dict set changed $name 1
}
foreach name [dict keys $resized] {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} { dict set changed [[$term getNet] getName] 1 }
  }
}
# A cell that the placer moved loses the wires of its nets too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_locations $name] || [dict get $before_locations $name] eq [$inst getLocation]} continue
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} { dict set changed [[$term getNet] getName] 1 }
  }
}
set name_regions {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend name_regions $name [net_guide_regions $net] }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set file [open $work/fix_extra_nets.txt w]
puts -nonewline $file [join [dict keys $name_regions] "\n"]
close $file
puts "closure ECO: [dict size $changed] nets changed, [dict size $name_regions] of them to route"
write_def $work/fix.def
write_region_guides $work/fix_extra.guide $name_regions [def_gcells $work/fix.def] [$block getDieArea]

# The router's second session: the changed nets, and every net that the checker marks
set fix_inputs [list $work/fix.def $work/fix_extra.guide $work/fix_extra_nets.txt flow/elgon_gfpm/eco_fix.tcl \
  flow/elgon_gfpm/eco_guides.tcl flow/elgon_gfpm/eco_wires.tcl flow/elgon_gfpm/setup.tcl flow/lib/platform.tcl]
set fix_key [lindex [exec sh -c "sha256sum $fix_inputs | sha256sum"] 0]
if {[file exists $work/fix_wires.txt] && [file exists $work/fix.key]
    && [string trim [exec cat $work/fix.key]] eq $fix_key} {
  puts "closure ECO: the route of the same inputs is reused ($fix_key)"
} else {
  file delete -force $work/fix_wires.txt $work/fix.key
  set threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 8}]
  puts "closure ECO: checking and routing in the router's session with $threads threads, log in $work/fix.log"
  if {[catch {exec env ECO_ROUTE_DIR=$work ECO_ROUTE_THREADS=$threads \
        openroad -no_init -exit flow/elgon_gfpm/eco_fix.tcl > $work/fix.log 2>@1} message]} {
    puts [exec tail -20 $work/fix.log]
    error "closure ECO: the router's session failed: $message"
  }
  set file [open $work/fix.key w]
  puts $file $fix_key
  close $file
}
puts [exec grep -E "eco fix:|Number of violations" $work/fix.log]
check_wire_text [ord::get_db_tech] $work/fix_wires.txt
puts "closure ECO: wires of [lay_wires $block $work/fix_wires.txt] nets laid from the router's session"

check_antennas -report_file $report_dir/closure_eco_antennas.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose
lassign [slvt_share] slvt cells
puts [format "closure ECO: %d of %d cells SLVT (%.1f%%), utilization %.1f%% of the placeable area" $slvt $cells \
  [expr {100.0 * $slvt / $cells}] [expr {[placeable_utilization] * 100}]]

# Save before the extractor reorders the wires and drops the router's patches, then time the
# result on its extracted wires in the sign-off's func mode
save_stage closure_eco
extract_routed $build_dir/closure_eco.spef
set_case_analysis 0 [get_ports scan_en]
report_slack "routed"
tee -file $report_dir/closure_eco.timing.rpt -quiet { report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -format end }
tee -append -file $report_dir/closure_eco.timing.rpt -quiet { report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -format end }
