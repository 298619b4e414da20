# Detailed route of an ECO's changed nets with every other net held, in a session of its own
#
# Given the routed database, the router reads every wire back and works over the whole die in its
# first iterations: on this die its batches of workers took an incremental route of 28 nets to the
# machine's memory, and its first iteration left 2,880 markers over the die that its next one did
# not clear (runs/28). Here the router reads a DEF of the ECO's database instead, in which every
# net that keeps its wires is held as special wiring, which it treats as fixed shapes; it routes
# the listed nets along their guides, and their wires go back to the stage as text
# (flow/elgon_gfpm/eco_wires.tcl). The held nets are those of the timing ECO's session of runs 15
# and 16 (flow/elgon_gfpm/eco_route.tcl), made in the same way.
#
# Environment: ROUTE_DIR holds eco.def, eco.guide and route_nets.txt (one net a line) and receives
# wires.txt, drc.rpt and markers.txt (the router's last count); ROUTE_THREADS.

source flow/elgon_gfpm/setup.tcl
source flow/lib/platform.tcl
source flow/elgon_gfpm/eco_wires.tcl
foreach name {ROUTE_DIR ROUTE_THREADS} {
  if {![info exists ::env($name)]} { error "route session: $name is not set" }
}
set work $::env(ROUTE_DIR)
set_thread_count $::env(ROUTE_THREADS)

read_lef $platform_tech_lef
foreach vt $repair_vts { read_lef [platform_cell_lef $vt] }
foreach macro $macro_cells { read_lef [platform_macro_lef $macro] }
read_def $work/eco.def
set block [ord::get_db_block]

set route_nets {}
set file [open $work/route_nets.txt]
foreach name [split [string trim [read $file]] "\n"] { dict set route_nets $name 1 }
close $file

# Hold each other routed net: its wire shapes and vias become special boxes of the same size.
# STRIPE boxes are read as they are; a box of type NONE would be lengthened by half its width.
set held 0
set boxes 0
set unrouted 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $route_nets $name]} {
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set route_nets $name 2
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
set missing [llength [lmap {name state} $route_nets { if {$state == 1} { set name } else continue }]]
puts "route session: $held nets held as special wiring ($boxes boxes), [dict size $route_nets] nets to route"
if {$missing > 0} { error "route session: $missing nets to route are not in the DEF" }
if {$unrouted > 0} { error "route session: $unrouted nets with two or more pins have neither wires nor a place in the list" }

# The routing layers of the flow (a DEF carries none)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $work/eco.guide
detailed_route -output_drc $work/drc.rpt -droute_end_iter 20 -drc_report_iter_step 1 -verbose 1
# Count the markers of the router's last report
set file [open $work/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set file [open $work/markers.txt w]
puts $file $markers
close $file
puts "route session: $markers router markers after the route"

# Write the routed nets' wires for the stage
write_wires $block [dict keys $route_nets] $work/wires.txt
puts "route session: wires of [dict size $route_nets] nets written to $work/wires.txt"
