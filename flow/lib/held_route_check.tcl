# The router's rules over an area of an ECO's laid database, in a session of its own
#
# The router's checker reads the whole design with every guide and wire, which took a session of
# this die over 37 GB (runs/29). This session reads the database that flow/lib/held_route.tcl
# writes, keeps the wires of the routed nets and of every net with a shape within 1 um of theirs,
# takes the wires off every other net (none of their shapes lies near enough to break a rule with
# the routed ones), clears every guide, and runs the checker over the area.
#
# Environment: CHECK_DB (the database), CHECK_NETS (the routed nets, one a line), CHECK_AREA
# (x1 y1 x2 y2 in database units), CHECK_REPORT, CHECK_THREADS.

foreach name {CHECK_DB CHECK_NETS CHECK_AREA CHECK_REPORT CHECK_THREADS} {
  if {![info exists ::env($name)]} { error "held route check: $name is not set" }
}
set_thread_count $::env(CHECK_THREADS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set reach [$block getDbUnitsPerMicron]
set bin [expr {5 * $reach}]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# The routed nets' shapes, grown by the reach, in bins of 5 um
set routed {}
foreach name [split [string trim [exec cat $::env(CHECK_NETS)]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "held route check: no net $name" }
  dict set routed [$net getName] 1
  if {[$net getWire] eq "NULL"} { error "held route check: routed net $name has no wire" }
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [expr {[$shape xMin] - $reach}] [expr {[$shape yMin] - $reach}] [expr {[$shape xMax] + $reach}] [expr {[$shape yMax] + $reach}]]
      lassign $box x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { dict lappend bins "$bx $by" $box }
      }
    }
  }
}
set kept 0
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  $net clearGuides
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $routed [$net getName]]} continue
  set near 0
  $path_itr begin $wire
  while {!$near && [$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set sx1 [$shape xMin]; set sy1 [$shape yMin]; set sx2 [$shape xMax]; set sy2 [$shape yMax]
      for {set bx [expr {$sx1 / $bin}]} {!$near && $bx <= $sx2 / $bin} {incr bx} {
        for {set by [expr {$sy1 / $bin}]} {!$near && $by <= $sy2 / $bin} {incr by} {
          if {![dict exists $bins "$bx $by"]} continue
          foreach box [dict get $bins "$bx $by"] {
            lassign $box x1 y1 x2 y2
            if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} { set near 1; break }
          }
        }
      }
      if {$near} break
    }
  }
  if {$near} {
    incr kept
  } else {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "held route check: [dict size $routed] routed nets and $kept nets near them keep their wires, $dropped taken off, every guide cleared"
lassign $::env(CHECK_AREA) ax1 ay1 ax2 ay2
drt::check_drc -box [list $ax1 $ay1 $ax2 $ay2] -output_file $::env(CHECK_REPORT)
puts "held route check: wrote $::env(CHECK_REPORT)"
