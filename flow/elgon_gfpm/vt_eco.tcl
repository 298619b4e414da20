# Elgon-GFPM Vt ECO on the filled route: the last setup misses, mended without new wires
#
# The data cells of each path under the setup margin at SS take their SLVT twin, worst path
# first. The kit draws the twins alike but for the Vt implant, so every pin and wire stays, and
# the stage only rewrites the database; the final stage streams the GDS and extracts again.
# Registers, clock gates and clock nets keep their cells, so the tree is unchanged. The stage fails
# when setup at SS or hold at FF ends under its floor, so that a miss never passes on silently.

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/lib/incremental_route.tcl
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set ::clock_tree_built 1
open_routed_stage fill
set block [ord::get_db_block]

# Time the fill stage's extraction of the same wires. The SDC follows the SPEF, because its port
# budgets count from the mean clock arrival at the time it is read.
foreach corner $corners { read_spef -corner $corner $build_dir/fill.spef }
read_sdc $func_sdc

# Settings of this ECO, in ps: the setup margin to reach at SS, the hold floor at FF that no swap
# may cross, and a bound on the rounds
set setup_margin 5.0
set hold_floor 2.0
set max_rounds 20

set slow [lindex [get_scenes SS] 0]
set fast [lindex [get_scenes FF] 0]
proc vt_eco_slack {} {
  global slow fast
  return [list [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::worst_slack_scene $fast min] * 1e12}]]
}
lassign [vt_eco_slack] setup hold
puts [format "vt ECO: routed setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]

# A data cell of the path that has an SLVT twin, or an empty string
proc vt_eco_candidate {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} { return "" }
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} { return "" }
  if {[regexp {^(SDF|DFF|ICG|DLL|DHL|ASYNC)} $base]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $twin]} { return "" }
  return [list $inst [lindex $twin 0] $cell]
}

set swapped {}
for {set round 1} {$round <= $max_rounds && $setup < $setup_margin} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 50 \
    -endpoint_path_count 1 -slack_max [expr {$setup_margin * 1e-12}]]
  set count 0
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set candidate [vt_eco_candidate $pin]
      if {$candidate eq ""} continue
      lassign $candidate inst twin cell
      set name [$inst getName]
      if {[dict exists $swapped $name]} continue
      set before [[$inst getMaster] getName]
      replace_cell $cell $twin
      if {![eco_vt_twins $before [[$inst getMaster] getName]]} {
        error "vt ECO: $name took [[$inst getMaster] getName], no Vt twin of $before"
      }
      dict set swapped $name $before
      incr count
    }
  }
  lassign [vt_eco_slack] setup hold
  puts [format "vt ECO: round %d swapped %d cells, setup %.1f ps at SS, hold %.1f ps at FF" $round $count $setup $hold]
  if {$count == 0} break
}

# Slew: the driver of each net with a pin over the slew aim at SS takes its SLVT twin, which drives
# harder. The sign-off holds every pin to Liberty's 320 ps at SS; the aim leaves 20 ps for its
# extraction.
set slew_aim 300.0
set_max_transition $slew_aim [current_design]
proc vt_eco_slew_pins {file} {
  tee -file $file -quiet { report_check_types -max_slew -violators -scenes SS }
  set pins {}
  foreach line [split [read [set handle [open $file]]] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
  }
  close $handle
  return [dict keys $pins]
}
for {set round 1} {$round <= 3} {incr round} {
  set pins [vt_eco_slew_pins $report_dir/vt_eco.slew.rpt]
  set count 0
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} { error "vt ECO: no pin $pin_name of the slew report" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set candidate [vt_eco_candidate $driver]
      if {$candidate eq ""} continue
      lassign $candidate inst twin cell
      set name [$inst getName]
      if {[dict exists $swapped $name]} continue
      set before [[$inst getMaster] getName]
      replace_cell $cell $twin
      dict set swapped $name $before
      incr count
    }
  }
  lassign [vt_eco_slack] setup hold
  puts [format "vt ECO: slew round %d, %d pins over %.0f ps at SS, %d drivers swapped, setup %.1f ps at SS, hold %.1f ps at FF" \
    $round [llength $pins] $slew_aim $count $setup $hold]
  if {$count == 0} break
}
set pins [vt_eco_slew_pins $report_dir/vt_eco.slew.rpt]
puts "vt ECO: [llength $pins] pins over $slew_aim ps at SS after the swaps: [lrange $pins 0 19]"

puts "vt ECO: [dict size $swapped] cells took their SLVT twin"
foreach name [lsort [dict keys $swapped]] {
  puts "vt ECO:   $name [dict get $swapped $name] -> [[[$block findInst $name] getMaster] getName]"
}
tee -file $report_dir/vt_eco.timing.rpt -quiet { report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end }
tee -append -file $report_dir/vt_eco.timing.rpt -quiet { report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format end }
if {$setup < 0 || $hold < $hold_floor} {
  error [format "vt ECO: setup %.1f ps at SS or hold %.1f ps at FF is under its floor (0 and %.1f ps)" $setup $hold $hold_floor]
}

# The wires are the fill stage's, so its extraction stands for this database
save_stage vt_eco
file copy -force $build_dir/fill.spef $build_dir/vt_eco.spef
report_stage vt_eco
