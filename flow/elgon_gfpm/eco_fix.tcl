# Elgon-GFPM ECO routes, the router's second session: route the nets that a stage hands over,
# and every routed signal net that the router's checker marks, with every other net held.
#
# The timing ECO's first session (eco_route.tcl) saw the held nets without the router's
# patches, which the extractor had dropped before eco_repair saved, and left violations between
# routed and held nets; the main route had left some of its own. This session reads the
# stage's database with every wire laid, patches included (fix.def), runs the router's checker
# over the whole die, and routes again each signal net that a marker names, with its guides
# made from its own wire (flow/elgon_gfpm/eco_guides.tcl). A stage may hand over nets without
# wires as well, with their guides (the closure ECO's changed nets).
#
# Inputs in $ECO_ROUTE_DIR: fix.def, and optionally fix_extra_nets.txt (one net a line) with
# fix_extra.guide. Outputs there: fix_check.rpt (the checker's markers before the route),
# fix_nets.txt (the nets routed), fix.guide (their guides), fix_wires.txt (their wires, in the
# text of flow/elgon_gfpm/eco_wires.tcl) and fix_drc.rpt (the router's last markers).

source flow/elgon_gfpm/setup.tcl
source flow/lib/platform.tcl
source flow/elgon_gfpm/eco_wires.tcl
source flow/elgon_gfpm/eco_guides.tcl
set work $::env(ECO_ROUTE_DIR)
set threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 8}]
set_thread_count $threads

read_lef $platform_tech_lef
foreach vt $repair_vts { read_lef [platform_cell_lef $vt] }
foreach macro $macro_cells { read_lef [platform_macro_lef $macro] }
read_def $work/fix.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Nets that the stage hands over: each must be in the DEF, without wires
set extra_nets {}
if {[file exists $work/fix_extra_nets.txt]} {
  set file [open $work/fix_extra_nets.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco fix: net $name to route is not in the DEF" }
    if {[$net getWire] ne "NULL"} { error "eco fix: net $name to route still has wires" }
    dict set extra_nets $name 1
  }
  close $file
}

# The checker's markers on the laid wires. A marker names the nets, pins and cells that make it;
# each routed signal net it names is routed again. A marker that names no such net (between
# supply wires, say) can't be mended here; it is counted, and the sign-off's drc judges it.
# The checker works in tiles of seven gcells. On the global router's gcells of 0.57 um it grew
# past 20 GB within the first of eight strips of the die (it had reached 29 GB over the whole
# die when stopped), so it runs here on gcells of 13 um / 7, strip by strip, and the router's
# grid is set back afterwards. A marker on a strip's edge may be counted in both strips, or be
# one of the checker's false markers at its tiles' edges; either way its nets are only routed
# again.
set die [$block getDieArea]
# The markers are reused when the DEF is the same to the byte and the checker's settings too
set check_key "[lindex [exec sha256sum $work/fix.def] 0] tiles 13 um, strips 60 um"
if {[file exists $work/fix_check.rpt] && [file exists $work/fix_check.key]
    && [string trim [exec cat $work/fix_check.key]] eq $check_key} {
  puts "eco fix: the checker's markers on the same DEF are reused"
  set file [open $work/fix_check.rpt]
  set report [read $file]
  close $file
} else {
  file delete -force $work/fix_check.key
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "eco fix: the DEF has no gcell grid" }
  set router_grid [regexp -all -inline -line {^GCELLGRID [XY] -?\d+ DO \d+ STEP \d+ ;} [exec grep -m2 ^GCELLGRID $work/fix.def]]
  if {[llength $router_grid] != 2} { error "eco fix: the DEF's gcell grid is not read: $router_grid" }
  set step [expr {int(13 * $dbu / 7)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set strip_width [expr {60 * $dbu}]
  set report {}
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $strip_width} {
    set x2 [expr {min($x + $strip_width, [$die xMax])}]
    drt::check_drc -box [list $x [$die yMin] $x2 [$die yMax]] -output_file $work/fix_check_strip.rpt
    set file [open $work/fix_check_strip.rpt]
    set strip [read $file]
    close $file
    append report $strip
    puts "eco fix: [regexp -all -line {^\s*srcs:} $strip] markers from x = [expr {$x / 1000.0}] um to [expr {$x2 / 1000.0}] um"
  }
  file delete $work/fix_check_strip.rpt
  $grid resetGrid
  foreach line $router_grid {
    lassign $line - axis origin - count - step
    $grid addGridPattern$axis $origin $count $step
  }
  set file [open $work/fix_check.rpt w]
  puts -nonewline $file $report
  close $file
  set file [open $work/fix_check.key w]
  puts $file $check_key
  close $file
}
set fix_nets {}
set markers 0
set unfixable 0
foreach line [split $report "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  incr markers
  set named 0
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    # Names keep the DEF's escapes, as the database does; try them as written first
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco fix: the checker names net $name, which the database lacks" }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set fix_nets [$net getName] 1
    set named 1
  }
  if {!$named} { incr unfixable }
}
set marked [dict size $fix_nets]
puts "eco fix: $markers markers on the laid wires, $marked routed signal nets named, $unfixable markers name none"
# The marked nets' guides, from their wires as they stand, then the nets handed over
set name_regions {}
foreach name [dict keys $fix_nets] { lappend name_regions $name [net_guide_regions [$block findNet $name]] }
write_region_guides $work/fix.guide $name_regions [def_gcells $work/fix.def] $die
foreach name [dict keys $extra_nets] { dict set fix_nets $name 1 }
set fix_nets [dict keys $fix_nets]
puts "eco fix: [llength $fix_nets] nets to route, [dict size $extra_nets] of them handed over without wires"
set file [open $work/fix_nets.txt w]
puts -nonewline $file [join $fix_nets "\n"]
close $file

if {[llength $fix_nets] > 0} {
  # Hold every other routed net: its wire shapes and vias become special boxes of the same size
  # (STRIPE boxes are read as they are), as in the first session
  set route_nets {}
  foreach name $fix_nets { dict set route_nets $name 1 }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $route_nets [$net getName]]} { odb::dbWire_destroy $wire; continue }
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
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  # The nets to route have guides; no other net has any
  if {[dict size $extra_nets] > 0} {
    exec cat $work/fix_extra.guide >> $work/fix.guide
  }
  foreach net [$block getNets] { $net clearGuides }
  read_guides $work/fix.guide
  foreach net [$block getNets] {
    if {[dict exists $route_nets [$net getName]] != ([llength [$net getGuides]] > 0)} {
      error "eco fix: net [$net getName] has guides, but no place in the list, or the reverse"
    }
  }
  puts "eco fix: $held nets held as special wiring, [llength $fix_nets] nets to route"
  detailed_route -output_drc $work/fix_drc.rpt -droute_end_iter 10 -verbose 1
}
write_wires $block $fix_nets $work/fix_wires.txt
