# Elgon-GFPM slew ECO on the Vt ECO's database: a buffer on each long data net whose far pins
# the extracted wires put over the slew aim at SS, and delay in front of the SRAM clock branch
# when the routed wires put its lead over the specification's window
#
# The global route stage repairs slew on estimated wires, and the extraction of the routed wires
# reads some long nets higher (run 27: a BUFx3 across 145 um into an RX FIFO read register,
# 324.1 ps at SS against Liberty's 320 ps, where the wire's own RC sets most of the slew and a Vt
# swap of the driver moved it by a few ps only; AO21x1 read multiplexers of the FIFOs across the
# macro row, about 100 um, up to 314 ps). Each such net gets a buffer aimed halfway along it, which
# drives the pins over the aim; the legalizer puts it on the nearest free row.
#
# The stage runs in three sessions (SLEW_ECO_PART): "edit" makes the edits and the incremental
# global route, saves slew_eco_edit.odb, and writes a DEF, guides and the list of nets to route;
# flow/lib/route_session.tcl routes those nets with every other net held as fixed wiring and
# writes their wires as text; "finish" lays the wires into the edited database and checks the
# router's rules over their area with every net as a regular net: a marker there sends its nets,
# with the routed ones, to another round of the route session and the finish
# (flow/lib/held_route.tcl, HELD_ROUTE_ROUND). With none left, the finish puts the fillers back,
# saves the stage and judges it on its extracted wires. The stage fails when the route left a
# marker, a check marker remains after the last round, a pin stays over Liberty's limit at SS,
# setup at SS or hold at FF ends under its floor,
# or the SRAM lead ends outside its window.

source flow/elgon_gfpm/setup.tcl
source flow/elgon_gfpm/fillers.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/lib/incremental_route.tcl
source flow/lib/clock.tcl
source flow/lib/held_route.tcl
source flow/elgon_gfpm/clock_settings.tcl
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set ::clock_tree_built 1
file mkdir $report_dir
set part [expr {[info exists ::env(SLEW_ECO_PART)] ? $::env(SLEW_ECO_PART) : "edit"}]
if {$part ni {edit finish}} { error "slew ECO: SLEW_ECO_PART is $part, not edit or finish" }
set fillers_file $build_dir/slew_eco_fillers.txt

# Settings, in ps: the aim leaves 40 ps under Liberty's 320 ps for the sign-off's own extraction,
# which read run 26's worst pins 15 ps over the flow's; the floors of setup at SS and hold at FF
set slew_aim 280.0
set slew_limit 320.0
set hold_floor 2.0
set buffer_master BUFx4f_ASAP7_75t_L
set max_buffers 60

# Pins over a slew bound at SS, from the check's report
proc slew_eco_pins {bound file} {
  set_max_transition $bound [current_design]
  tee -file $file -quiet { report_check_types -max_slew -violators -scenes SS }
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
  }
  close $handle
  return [dict keys $pins]
}
# The SRAMs' clock pins and the clock pins of the registers that write them
proc slew_eco_sram_sets {} {
  global writers sram_pins macro_cells
  set block [ord::get_db_block]
  set sram_inputs {}
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_cells} continue
    lappend sram_pins [$inst getName]/clk
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend sram_inputs $iterm }
    }
  }
  set writers [register_fanin $sram_inputs]
}
proc slew_eco_sram_lead {corner} {
  global writers sram_pins
  return [expr {[mean_pin_latency $writers $corner] - [mean_pin_latency $sram_pins $corner]}]
}
lassign $sram_lead_window lead_low lead_high

if {$part eq "edit"} {
open_routed_stage vt_eco
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the extraction of the same wires that the Vt ECO kept; the SDC follows the SPEF
foreach corner $corners { read_spef -corner $corner $build_dir/vt_eco.spef }
read_sdc $func_sdc
set slow [lindex [get_scenes SS] 0]
set fast [lindex [get_scenes FF] 0]
puts [format "slew ECO: routed setup %.1f ps at SS, hold %.1f ps at FF" \
  [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::worst_slack_scene $fast min] * 1e12}]]

set pins [slew_eco_pins $slew_aim $report_dir/slew_eco.before.rpt]
puts "slew ECO: [llength $pins] pins over $slew_aim ps at SS: [lrange $pins 0 29]"

# Group the pins by net. A net whose only pin over the aim is its driver gets all its loads moved.
set plan {}
foreach pin_name $pins {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} { error "slew ECO: no pin $pin_name of the slew report" }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK"} { error "slew ECO: $pin_name is on the clock net [$net getName], which this stage does not edit" }
  dict lappend plan [$net getName] $pin_name
}
if {[dict size $plan] > $max_buffers} { error "slew ECO: [dict size $plan] nets over the aim, more than the $max_buffers this stage may buffer" }

proc slew_eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

eco_snapshot

# Take out every filler, noted with its name and place, so that the buffers find room at their
# aims (as the functional ECO does)
set removed_fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} continue
  lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "slew ECO: took out [llength $removed_fillers] fillers"

global_route -start_incremental
set master [$db findMaster $buffer_master]
if {$master eq "NULL"} { error "slew ECO: no master $buffer_master" }
set new_cells {}
set targets {}
set index 0
foreach net_name [lsort [dict keys $plan]] {
  set net [$block findNet $net_name]
  set drivers {}
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { lappend drivers $term } elseif {[$term isInputSignal]} { lappend loads $term }
  }
  if {[llength $drivers] != 1} { error "slew ECO: net $net_name has [llength $drivers] drivers" }
  if {[llength [$net getBTerms]]} { error "slew ECO: net $net_name reaches a port, which this stage does not edit" }
  set driver [lindex $drivers 0]
  # The loads to move: those over the aim, or every load when only the driver is over it
  set names [dict get $plan $net_name]
  set moved {}
  foreach term $loads {
    if {"[[$term getInst] getName]/[[$term getMTerm] getName]" in $names} { lappend moved $term }
  }
  if {![llength $moved]} { set moved $loads }
  # Halfway from the driver to the middle of the moved loads
  lassign [slew_eco_center [$driver getInst]] dx dy
  set xs {}
  set ys {}
  foreach term $moved {
    lassign [slew_eco_center [$term getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set lx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set ly [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set x [expr {round(($dx + $lx) / 2)}]
  set y [expr {round(($dy + $ly) / 2)}]
  incr index
  set new_net [odb::dbNet_create $block slew_eco_net_$index]
  foreach term $moved {
    $term disconnect
    $term connect $new_net
  }
  set inst [odb::dbInst_create $block $master slew_eco_buf_$index]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  dict set targets [$inst getName] [list $x $y]
  puts [format "slew ECO: %s on %s (driver %s/%s, %d of %d loads moved), aimed at (%.2f, %.2f) um" \
    [$inst getName] $net_name [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $moved] [llength $loads] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
# The SRAM clock lead: the SRAMs' clock ahead of the mean of the registers that write them, in the
# specification's window at SS. Run 27's routed wires put it at 134.6 ps, over the window's top,
# where the clock tree stage had aimed at its middle on placement estimates. A lead over the window
# takes delay buffers in front of the SRAM branch's root, as the clock tree stage adds them, until
# it is nearest the middle. The new nets are timed without wires here; the finishing session reads
# the lead on the routed wires and fails outside the window.
slew_eco_sram_sets
set lead_aim [expr {($lead_low + $lead_high) / 2.0}]
set lead [slew_eco_sram_lead SS]
puts [format "slew ECO: SRAM clock leads its %d writing registers by %.1f ps at SS, window %.0f to %.0f ps" \
  [llength $writers] $lead $lead_low $lead_high]
set root [$block findInst sram_clock_root]
if {$root eq "NULL"} { error "slew ECO: no SRAM clock root" }
lassign [$root getLocation] root_x root_y
set sram_delays 0
while {$lead > $lead_high && $sram_delays < 3} {
  set name slew_eco_sram_delay$sram_delays
  set input_net [[[$root findITerm A] getNet] getName]
  disconnect_pin $input_net sram_clock_root/A
  add_clock_buffer $name BUFx2_ASAP7_75t_L [expr {$root_x / double($dbu) - 1.0}] [expr {$root_y / double($dbu)}]
  connect_pin $input_net $name/A
  connect_pin ${name}_out sram_clock_root/A
  set rule [[$block findNet $input_net] getNonDefaultRule]
  if {$rule ne "NULL"} { [$block findNet ${name}_out] setNonDefaultRule $rule }
  lappend new_cells [$block findInst $name]
  dict set targets $name [[$block findInst $name] getLocation]
  incr sram_delays
  set best [list BUFx2_ASAP7_75t_L [slew_eco_sram_lead SS]]
  foreach master {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    replace_cell $name [lindex [get_lib_cells */$master] 0]
    set trial [slew_eco_sram_lead SS]
    puts [format "slew ECO: %s as %s, SRAM clock leads by %.1f ps" $name $master $trial]
    if {abs($trial - $lead_aim) < abs([lindex $best 1] - $lead_aim)} { set best [list $master $trial] }
  }
  lassign $best master lead
  replace_cell $name [lindex [get_lib_cells */$master] 0]
  set lead [slew_eco_sram_lead SS]
  puts [format "slew ECO: %s (%s) in front of the SRAM clock root, SRAM clock leads by %.1f ps at SS (without the new wires)" $name $master $lead]
  if {$lead < $lead_low} { error [format "slew ECO: the SRAM clock lead fell to %.1f ps, under the window" $lead] }
}

global_connect

# Legalize the buffers alone: every other cell is locked for the placer and then released
eco_legalize
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_before_cells $name] && [lindex [dict get $eco_before_cells $name] 0] ne [$inst getLocation]} { incr moved_cells }
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $targets [$inst getName]] tx ty
  puts [format "slew ECO: %s at (%.2f, %.2f) um, %.2f um from its aim" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
}
puts "slew ECO: [llength $new_cells] buffers added, $moved_cells cells moved"
if {$moved_cells > 0} { error "slew ECO: the legalizer moved $moved_cells cells that were placed" }

# Take the wires off every net whose pins changed, and give those nets guides
set changed [eco_release_nets]
global_route -end_incremental -congestion_report_file $report_dir/slew_eco_congestion.rpt
eco_check_guides $changed
puts "slew ECO: [llength $changed] nets to route again: [lsort $changed]"

# Note the fillers taken out, one a line, and save the edited database for the finishing session
set handle [open $fillers_file w]
foreach filler $removed_fillers { puts $handle $filler }
close $handle
write_db $build_dir/slew_eco_edit.odb
puts "slew ECO: saved $build_dir/slew_eco_edit.odb and [llength $removed_fillers] fillers in $fillers_file"

# Nets for the route session: those without wires, and those whose wires on M1, V1 or M2 lie over
# a new cell, where they could block its pins. Every other net is held there, and loses its
# guides in the copy that the session reads.
set over_cells [held_route_prepare $build_dir/slew_eco_route $new_cells]
puts "slew ECO: nets over a new cell: [lsort $over_cells]"
exit
}

# Finishing session: the edited database and the wires of flow/lib/route_session.tcl
set work $build_dir/slew_eco_route
set_thread_count $thread_count
load_libraries
read_db $build_dir/slew_eco_edit.odb
set_dont_use $platform_dont_use
set_parasitics
set db [ord::get_db]
set block [ord::get_db_block]
source flow/elgon_gfpm/eco_wires.tcl
source flow/elgon_gfpm/eco_wires_check.tcl
held_route_lay $work
# Check the router's rules over the routed nets; with a marker, prepare the next round and end here
held_route_settle $work
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match slew_eco_* [$inst getName]]} { lappend new_cells $inst }
}
set removed_fillers {}
set handle [open $fillers_file]
foreach line [split [string trimright [read $handle] "\n"] "\n"] { lappend removed_fillers $line }
close $handle
puts "slew ECO: [llength $new_cells] buffers and [llength $removed_fillers] fillers taken out"

# Put back the fillers that no buffer covers, with their names and places, and fill the rest
restore_fillers $removed_fillers $new_cells
filler_placement -prefix SLEW_ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

# Save before extracting, since the extractor reorders the database's wires
save_stage slew_eco

# Judge the result on the extraction of the new wires; the SDC follows the SPEF
extract_routed $build_dir/slew_eco.spef
read_sdc $func_sdc
set slow [lindex [get_scenes SS] 0]
set fast [lindex [get_scenes FF] 0]
set setup [expr {[sta::worst_slack_scene $slow max] * 1e12}]
set hold [expr {[sta::worst_slack_scene $fast min] * 1e12}]
set over_aim [slew_eco_pins $slew_aim $report_dir/slew_eco.after.rpt]
set over_limit [slew_eco_pins $slew_limit $report_dir/slew_eco.limit.rpt]
slew_eco_sram_sets
set lead [slew_eco_sram_lead SS]
puts [format "slew ECO: setup %.1f ps at SS, hold %.1f ps at FF after the route" $setup $hold]
puts [format "slew ECO: SRAM clock leads its %d writing registers by %.1f ps at SS (%.1f ps at FF) on the routed wires" \
  [llength $writers] $lead [slew_eco_sram_lead FF]]
puts "slew ECO: [llength $over_aim] pins over $slew_aim ps at SS: [lrange $over_aim 0 19]"
puts "slew ECO: [llength $over_limit] pins over $slew_limit ps at SS: [lrange $over_limit 0 19]"
tee -file $report_dir/slew_eco.timing.rpt -quiet { report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end }
tee -append -file $report_dir/slew_eco.timing.rpt -quiet { report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format end }
if {[llength $over_limit] || $setup < 0 || $hold < $hold_floor || $lead < $lead_low || $lead > $lead_high} {
  file delete $build_dir/slew_eco.odb
  error [format "slew ECO: %d pins over %.0f ps at SS, setup %.1f ps at SS or hold %.1f ps at FF under its floor (0 and %.1f ps), or the SRAM lead %.1f ps out of its window (%.0f to %.0f ps)" \
    [llength $over_limit] $slew_limit $setup $hold $hold_floor $lead $lead_low $lead_high]
}
report_stage slew_eco
