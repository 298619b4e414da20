# Elgon-GFPM timing ECO, the router's own session. It reads the DEF that timing_eco.tcl writes,
# holds every net that keeps its wires as special wiring, which the router treats as fixed
# shapes, routes the other nets along their guides, and writes their wires to a text file that
# timing_eco.tcl lays into the stage's database.
#
# Inputs in $ECO_ROUTE_DIR: eco.def, eco.guide and route_nets.txt (one net name a line).
# Outputs there: routed.odb (this session's database after the route), wires.txt (the routed
# nets' wires, flow/elgon_gfpm/eco_wires.tcl), drc.rpt and route.log (this session's output).
#
# A routed database read back into the router keeps its old wires as initial routing. On
# run 12's layout that gave 5.5 million violations over the whole die in the first iteration
# (runs/14), so the kept nets are held here as special wiring instead.

source flow/elgon_gfpm/setup.tcl
source flow/lib/platform.tcl
set work $::env(ECO_ROUTE_DIR)
set threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 8}]
set_thread_count $threads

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
set routed_missing 0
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
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr routed_missing }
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
puts "eco route: $held nets held as special wiring ($boxes boxes), [dict size $route_nets] nets to route"
if {$missing > 0} { error "eco route: $missing nets to route are not in the DEF" }
if {$routed_missing > 0} { error "eco route: $routed_missing nets with two or more pins have neither wires nor a place in the list" }

# The routing layers of the flow (a DEF carries none)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $work/eco.guide
detailed_route -output_drc $work/drc.rpt -droute_end_iter 10 -drc_report_iter_step 1 -verbose 1

# Keep the routed scratch database, so that the wires can be written again without a new route
write_db $work/routed.odb

# Write the routed nets' wires for timing_eco.tcl (flow/elgon_gfpm/eco_wires.tcl)
source flow/elgon_gfpm/eco_wires.tcl
write_wires $block [dict keys $route_nets] $work/wires.txt
