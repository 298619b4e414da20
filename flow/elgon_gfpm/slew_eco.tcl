# Elgon-GFPM slew ECO on the Vt ECO's database: a buffer on each long data net whose far pins
# the extracted wires put over the slew aim at SS
#
# The global route stage repairs slew on estimated wires, and the extraction of the routed wires
# reads some long nets higher (run 27: a BUFx3 across 145 um into an RX FIFO read register,
# 324.1 ps at SS against Liberty's 320 ps, where the wire's own RC sets most of the slew and a Vt
# swap of the driver moved it by a few ps only; AO21x1 read multiplexers of the FIFOs across the
# macro row, about 100 um, up to 314 ps). Each such net gets a buffer aimed halfway along it, which
# drives the pins over the aim; the legalizer puts it on the nearest free row. The changed nets are
# routed again by the router's incremental mode beside the wires that stay, with the steps of
# flow/lib/incremental_route.tcl around it. The stage fails when a pin stays over Liberty's limit
# at SS, or setup at SS or hold at FF ends under its floor. It runs only by name: its route has not
# yet ended within the machine's memory (runs/27).

source flow/elgon_gfpm/setup.tcl
source flow/elgon_gfpm/fillers.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/lib/incremental_route.tcl
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set ::clock_tree_built 1
file mkdir $report_dir
open_routed_stage vt_eco
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the extraction of the same wires that the Vt ECO kept; the SDC follows the SPEF
foreach corner $corners { read_spef -corner $corner $build_dir/vt_eco.spef }
read_sdc $func_sdc

# Settings, in ps: the aim leaves 40 ps under Liberty's 320 ps for the sign-off's own extraction,
# which read run 26's worst pins 15 ps over the flow's; the floors of setup at SS and hold at FF
set slew_aim 280.0
set slew_limit 320.0
set hold_floor 2.0
set buffer_master BUFx4f_ASAP7_75t_L
set max_buffers 60

set slow [lindex [get_scenes SS] 0]
set fast [lindex [get_scenes FF] 0]
puts [format "slew ECO: routed setup %.1f ps at SS, hold %.1f ps at FF" \
  [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::worst_slack_scene $fast min] * 1e12}]]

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

if {[info exists ::env(SLEW_ECO_UNTIL)] && $::env(SLEW_ECO_UNTIL) eq "global_route"} {
  write_db $build_dir/slew_eco_global_route.odb
  puts "slew ECO: saved $build_dir/slew_eco_global_route.odb, stopped before detailed routing"
  exit
}

# Take the wires off the nets whose pins the router found no access to in an earlier run of this
# stage (DRT-1231), so that the first attempt routes them with their guides instead of stopping
# on them: u_rx_extract.u_payload_compactor.held_data[47]/SE in run 27
foreach pin_name [list {u_rx_extract.u_payload_compactor.held_data\[47\]/SE}] {
  set instance [file dirname $pin_name]
  set pin [file tail $pin_name]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { set inst [$block findInst [string map [list "\\" ""] $instance]] }
  if {$inst eq "NULL"} { error "slew ECO: no instance $instance" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "slew ECO: $pin_name has no routed net to clear" }
  if {[llength [$net getGuides]] == 0} { error "slew ECO: [$net getName] has no guide to be routed again with" }
  odb::dbWire_destroy [$net getWire]
  puts "slew ECO: took the wires off [$net getName] ([llength [$net getITerms]] pins), for $pin_name"
}

# Route the changed nets beside the wires that stay, step by step: a first step over the whole die
# in ripup mode INCR, as the router's own first iteration on a routed database, then its DRC steps
# around the markers until none is left. SLEW_ECO_ROUTE_SIZE sets the first step's worker size in
# gcells. In run 27 the router ran out of the machine's memory (47 GB) early in that first step,
# with workers of 7 gcells and of 3 and with 14 threads and 6, since it keeps every worker of a
# batch until the batch ends.
# The error DRT-1231 (a pin with no access point) is mended as in eco_detailed_route.
set route_size [expr {[info exists ::env(SLEW_ECO_ROUTE_SIZE)] ? $::env(SLEW_ECO_ROUTE_SIZE) : 7}]
proc slew_eco_route {report_prefix size {attempts 3}} {
  set block [ord::get_db_block]
  set shape 8
  set marker 32
  # size offset maze_end drc_cost marker_cost fixed_shape_cost marker_decay ripup_mode follow_guide
  set steps [list [list $size 0 3 $shape 0 $shape 0.95 3 1]]
  foreach {drc fixed} [list $shape [expr {2 * $shape}] [expr {2 * $shape}] [expr {3 * $shape}] \
      [expr {4 * $shape}] [expr {4 * $shape}] [expr {8 * $shape}] [expr {10 * $shape}]] {
    foreach offset {0 -1 -2 -3 -4 -5 -6} { lappend steps [list 7 $offset 8 $drc $marker $fixed 0.95 0 0] }
  }
  eco_hold_guides
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log ${report_prefix}_$attempt.log
    puts "slew ECO: detailed route attempt $attempt in steps, workers of $size gcells first, log in $log"
    set failed [catch {
      tee -file $log [list detailed_route -output_drc ${report_prefix}_drc.rpt -single_step_dr -verbose 1]
      set index 0
      foreach step $steps {
        tee -append -file $log [list drt::detailed_route_step_drt {*}$step]
        set markers [detailed_route_num_drvs]
        puts "slew ECO: route step $index ($step): $markers markers"
        incr index
        if {$markers == 0} break
      }
      tee -append -file $log [list drt::step_end]
    } message]
    if {!$failed} {
      if {$markers > 0} { error "slew ECO: $markers router markers after [llength $steps] steps" }
      eco_restore_guides
      return $attempt
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> instance pin]} {
      error "slew ECO: detailed route attempt $attempt failed: $message"
    }
    set inst [$block findInst $instance]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getWire] eq "NULL"} {
      error "slew ECO: detailed route stopped on $instance/$pin, which has no routed net to clear"
    }
    puts "slew ECO: attempt $attempt stopped on $instance/$pin, taking the wires off [[$term getNet] getName]"
    set net [$term getNet]
    odb::dbWire_destroy [$net getWire]
    eco_restore_guides [list [$net getName]]
    if {[llength [$net getGuides]] == 0} { error "slew ECO: [$net getName] has no guide to be routed again with" }
  }
  error "slew ECO: no clean stop after $attempts attempts"
}
if {[info exists ::env(ECO_ROUTE_THREADS)]} { set_thread_count $::env(ECO_ROUTE_THREADS) }
slew_eco_route $report_dir/slew_eco_route $route_size
set_thread_count $thread_count
check_antennas -report_file $report_dir/slew_eco_antennas.rpt

# Put back the fillers that no buffer covers, with their names and places, and fill the rest
set restored 0
foreach filler $removed_fillers {
  lassign $filler name fmaster x y orient
  set width [[$db findMaster $fmaster] getWidth]
  set height [[$db findMaster $fmaster] getHeight]
  set covered 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block [$db findMaster $fmaster] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "slew ECO: put back $restored of [llength $removed_fillers] fillers"
filler_placement -prefix SLEW_ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

# Save before extracting, since the extractor reorders the database's wires
save_stage slew_eco

# Judge the result on the extraction of the new wires
extract_routed $build_dir/slew_eco.spef
set setup [expr {[sta::worst_slack_scene $slow max] * 1e12}]
set hold [expr {[sta::worst_slack_scene $fast min] * 1e12}]
set over_aim [slew_eco_pins $slew_aim $report_dir/slew_eco.after.rpt]
set over_limit [slew_eco_pins $slew_limit $report_dir/slew_eco.limit.rpt]
puts [format "slew ECO: setup %.1f ps at SS, hold %.1f ps at FF after the route" $setup $hold]
puts "slew ECO: [llength $over_aim] pins over $slew_aim ps at SS: [lrange $over_aim 0 19]"
puts "slew ECO: [llength $over_limit] pins over $slew_limit ps at SS: [lrange $over_limit 0 19]"
tee -file $report_dir/slew_eco.timing.rpt -quiet { report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end }
tee -append -file $report_dir/slew_eco.timing.rpt -quiet { report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format end }
if {[llength $over_limit] || $setup < 0 || $hold < $hold_floor} {
  file delete $build_dir/slew_eco.odb
  error [format "slew ECO: %d pins over %.0f ps at SS, setup %.1f ps at SS or hold %.1f ps at FF under its floor (0 and %.1f ps)" \
    [llength $over_limit] $slew_limit $setup $hold $hold_floor]
}
report_stage slew_eco
