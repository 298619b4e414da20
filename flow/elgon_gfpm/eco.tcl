# Elgon-GFPM functional ECO on the routed database

source flow/elgon_gfpm/setup.tcl
source flow/elgon_gfpm/fillers.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/lib/incremental_route.tcl
source flow/lib/held_route.tcl
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set ::clock_tree_built 1
file mkdir $report_dir

# The stage runs in three sessions (ECO_PART): "edit" plans and makes the edits with the
# incremental global route, saves eco_edit.odb and writes a DEF, guides and the list of nets to
# route; flow/lib/route_session.tcl routes those nets with every other net held as fixed wiring;
# "finish" lays their wires into the edited database, checks the router's rules over their area
# with every net as a regular net (a marker sends its nets, with the routed ones, to another round
# of the route session and the finish: flow/lib/held_route.tcl), puts the fillers back and writes
# the ECO revision's database, GDS and timing. An incremental route in the router's own mode needed more
# than the machine's memory on this die (runs/27, runs/28).
set part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "edit"}]
if {$part ni {edit finish}} { error "eco: ECO_PART is $part, not edit or finish" }
set work $build_dir/eco_held_route
set fillers_file $build_dir/eco_fillers.txt
set counts_file $build_dir/eco_counts.txt
if {$part eq "edit"} {

# Open the base revision's final database
set base_dir $::env(ECO_BASE_DIR)
set_thread_count $thread_count
load_libraries
read_db $base_dir/final.odb
read_sdc $func_sdc
set_dont_use $platform_dont_use
set_parasitics
set db [ord::get_db]
set block [ord::get_db_block]
puts "eco: opened $base_dir/final.odb, [llength [$block getInsts]] instances"

# Find the read enable on this database's own netlist and plan the gate
write_verilog $build_dir/eco_base.v
set liberty_files [concat {*}[lmap vt $repair_vts { platform_liberty SS $vt }] [lmap macro $macro_cells { platform_macro_liberty $macro }]]
exec python3 scripts/eco_read_gate.py --netlist $build_dir/eco_base.v --liberty {*}$liberty_files \
  --tcl $build_dir/eco_patch.tcl --json $report_dir/eco_patch.json >@ stdout 2>@ stderr
source $build_dir/eco_patch.tcl

# Note every net's pins and every cell's place, to find what the ECO touches
eco_snapshot

# Aim each new cell at the middle of the cells that it connects to, and the cells that
# connect only to new cells at the middle of all of them
proc connected_middle {nets} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set targets {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set nets [lmap {pin net} $pins { set net }]
  dict set targets $name [connected_middle $nets]
}
set all_nets [lsort -unique [concat {*}[lmap cell $eco_cells { lmap {pin net} [lindex $cell 2] { set net } }]]]
set middle [connected_middle $all_nets]
foreach name [dict keys $targets] {
  if {[dict get $targets $name] eq ""} { dict set targets $name $middle }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: cells aimed at (%.2f, %.2f) um" [expr {[lindex $middle 0] / double($dbu)}] [expr {[lindex $middle 1] / double($dbu)}]]

# Take out every filler, noted with its name and place. The new cells then find room beside their
# targets, and the router's workers load a third fewer M1 shapes than with the fillers in place.
set removed_fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} continue
  lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "eco: took out [llength $removed_fillers] fillers"

# Edit the netlist: new nets, the gated nets' drivers moved onto their raw nets, then the new cells
global_route -start_incremental
foreach name $eco_nets { odb::dbNet_create $block $name }
foreach rewire $eco_rewires {
  lassign $rewire instance pin net old
  set term [[$block findInst $instance] findITerm $pin]
  $term disconnect
  $term connect [$block findNet $net]
  puts "eco: $instance/$pin moved from $old to $net"
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins { [$inst findITerm $pin] connect [$block findNet $net] }
  lassign [dict get $targets $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}
global_connect
puts "eco: added [llength $new_cells] cells"

# Legalize the new cells alone: every other cell is locked for the placer and then released
eco_legalize
foreach inst $new_cells {
  set location [$inst getLocation]
  lassign [dict get $targets [$inst getName]] x y
  puts [format "eco: %s %s at (%.2f, %.2f) um, %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
    [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]]
}

# Count the cells added or moved, fillers aside. The ECO may touch 300 cells at most.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_before_cells $name] && [lindex [dict get $eco_before_cells $name] 0] ne [$inst getLocation]} { incr moved }
}
set touched [expr {[llength $new_cells] + $moved}]
puts "eco: [llength $new_cells] cells added, $moved moved"
if {$touched > 300} {
  error "eco: $touched cells added or moved, over the limit of 300"
}

# Take the wires off every net that the ECO touched, and give those nets guides
set changed [eco_release_nets]
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
eco_check_guides $changed
puts "eco: [llength $changed] nets to route again"

# Stop here when asked (ECO_UNTIL=global_route), to check the placement before the long route
if {[info exists ::env(ECO_UNTIL)] && $::env(ECO_UNTIL) eq "global_route"} {
  write_db $build_dir/eco_global_route.odb
  puts "eco: saved $build_dir/eco_global_route.odb, stopped before detailed routing"
  exit
}

# Save the edited database, the fillers taken out and the counts for the finishing session, then
# write the route session's inputs
set handle [open $fillers_file w]
foreach filler $removed_fillers { puts $handle $filler }
close $handle
set handle [open $counts_file w]
puts $handle [list $touched [llength $changed]]
close $handle
write_db $build_dir/eco_edit.odb
puts "eco: saved $build_dir/eco_edit.odb and [llength $removed_fillers] fillers in $fillers_file"
held_route_prepare $work $new_cells
exit
}

# Finishing session: the edited database and the route session's wires
set_thread_count $thread_count
load_libraries
read_db $build_dir/eco_edit.odb
set_dont_use $platform_dont_use
set_parasitics
set db [ord::get_db]
set block [ord::get_db_block]
source $build_dir/eco_patch.tcl
set new_cells [lmap cell $eco_cells { $block findInst [lindex $cell 0] }]
set removed_fillers [split [string trimright [exec cat $fillers_file] "\n"] "\n"]
lassign [exec cat $counts_file] touched changed_count
source flow/elgon_gfpm/eco_wires.tcl
source flow/elgon_gfpm/eco_wires_check.tcl
held_route_lay $work
# Check the router's rules over the routed nets; with a marker, prepare the next round and end here
held_route_settle $work
check_antennas -report_file $report_dir/eco_antennas.rpt
restore_fillers $removed_fillers $new_cells

# Fill the freed sites again
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

# Write the database, netlist, DEF and constraints of the ECO revision
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v
puts "eco: saved $build_dir/eco.odb"

# Stream out as the final stage does. The SRAM has no layout in the kit, so its cell is left empty.
set lefs [concat $platform_tech_lef [lmap vt $repair_vts { platform_cell_lef $vt }] [lmap macro $macro_cells { platform_macro_lef $macro }]]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir [file normalize $build_dir]
set gds_files [lmap vt $repair_vts { string cat $platform_dir/gds/asap7sc7p5t_28_ [dict get {LVT L RVT R SLVT SL} $vt] _220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) [join $macro_cells |]
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/eco.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$build_dir/eco.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "eco: wrote $build_dir/eco.gds"

# Draw a small picture of the routed layout
exec klayout -zz -r flow/lib/layout_image.py -rd "lefs=$lefs" -rd "layers=OUTLINE M2 M3 M4 M4.PIN M5.PIN" \
  -rd def_file=$build_dir/eco.def -rd png_file=$report_dir/eco.png -rd width=800

# Report timing on the extracted wires at both corners; the SDC follows the SPEF
extract_routed $build_dir/eco.spef
read_sdc $func_sdc
write_sdc $build_dir/eco.sdc
set slow [lindex [get_scenes SS] 0]
set fast [lindex [get_scenes FF] 0]
set file [open $report_dir/eco.timing.rpt w]
puts $file "$touched cells added or moved, $changed_count nets routed again"
puts $file [format "worst setup slack at SS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
puts $file [format "worst hold slack at FF %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_scene $fast min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]]
close $file
puts [read [open $report_dir/eco.timing.rpt]]

# Report the worst paths through the new cells
report_checks -path_delay max -scenes SS -through [get_pins eco_read_hold_*/*] -format full_clock_expanded >> $report_dir/eco.timing.rpt
report_checks -path_delay min -scenes FF -through [get_pins eco_read_hold_*/*] >> $report_dir/eco.timing.rpt
