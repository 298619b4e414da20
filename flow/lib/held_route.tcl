# An ECO's route with every other net held, around flow/lib/route_session.tcl
#
# The stage saves its edited database, then calls held_route_prepare, which writes the DEF, the
# guides and the list of nets to route for the route session; after that session the stage opens
# the edited database again and calls held_route_lay.

# Nets to route: those without wires, and those whose wires on M1, V1 or M2 lie over one of the
# new cells, where they could block its pins. Every other net loses its guides in this session,
# so call it only after the edited database is saved. Writes eco.def, eco.guide and
# route_nets.txt in work, and returns the nets over new cells.
proc held_route_prepare {work new_cells} {
  set block [ord::get_db_block]
  set boxes [lmap inst $new_cells { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set low_layers {M1 V1 M2}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set route_nets {}
  set over_cells {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend route_nets [$net getName] }
      continue
    }
    set over 0
    $path_itr begin $wire
    while {!$over && [$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[[$via getBottomLayer] getName] ne "M1"} continue
        } elseif {[[$shape getTechLayer] getName] ni $low_layers} continue
        foreach box $boxes {
          lassign $box cx1 cy1 cx2 cy2
          if {[$shape xMin] < $cx2 && [$shape xMax] > $cx1 && [$shape yMin] < $cy2 && [$shape yMax] > $cy1} { set over 1; break }
        }
        if {$over} break
      }
    }
    if {$over} {
      if {[llength [$net getGuides]] == 0} { error "held route: net [$net getName] lies over a new cell and has no guide" }
      lappend route_nets [$net getName]
      lappend over_cells [$net getName]
    } else {
      $net clearGuides
    }
  }
  file delete -force $work
  file mkdir $work
  set handle [open $work/route_nets.txt w]
  foreach name [lsort $route_nets] { puts $handle $name }
  close $handle
  write_def $work/eco.def
  write_guides $work/eco.guide
  puts "held route: [llength $route_nets] nets to route, [llength $over_cells] of them over a new cell; $work/eco.def, eco.guide and route_nets.txt written"
  return $over_cells
}

# Lay the route session's wires into the edited database; fails on any router marker
proc held_route_lay {work} {
  set block [ord::get_db_block]
  set markers [string trim [exec cat $work/markers.txt]]
  if {$markers != 0} { error "held route: the route session left $markers router markers ($work/drc.rpt)" }
  check_wire_text [[$block getDataBase] getTech] $work/wires.txt
  set laid [lay_wires $block $work/wires.txt]
  puts "held route: wires of $laid nets laid from the route session"
  return $laid
}

# Put back the fillers that no new cell covers, with their names and places. Each filler is a list
# of name, master, x, y and orientation. Returns the fillers left out.
proc restore_fillers {removed_fillers new_cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set left_out {}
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
    if {$covered} {
      lappend left_out $name
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $fmaster] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "held route: put back [expr {[llength $removed_fillers] - [llength $left_out]}] of [llength $removed_fillers] fillers"
  return $left_out
}

# Check rounds. The route session holds every other net as special wiring, and its router does not
# keep all of its end-of-line, corner and spacing rules between a net that it routes and a net that
# it holds (runs/28). So the stage checks the router's rules again on its own database, where every
# net is a regular net, over the area of the routed nets; a marker there sends both of its nets,
# with all nets of the round before, to another route session. Markers on held nets alone or on
# one net alone are only counted (see held_route_settle). A stage that still has a marker between a
# routed net and another after its last round fails.
set held_route_max_rounds 4

# The box of the wires of the named nets, grown by margin (database units)
proc held_route_area {names margin} {
  set block [ord::get_db_block]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set x1 {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {$x1 eq ""} {
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
        } else {
          set x1 [expr {min($x1, [$shape xMin])}]
          set y1 [expr {min($y1, [$shape yMin])}]
          set x2 [expr {max($x2, [$shape xMax])}]
          set y2 [expr {max($y2, [$shape yMax])}]
        }
      }
    }
  }
  if {$x1 eq ""} { error "held route: none of the [llength $names] routed nets has a wire" }
  set die [$block getDieArea]
  return [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
}

# Read a report of the router's checker: a list of {type layer nets} for each marker, where nets
# are the regular net names among its sources
proc held_route_markers {file_name} {
  set markers {}
  set handle [open $file_name]
  set type ""
  set sources {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type:\s*(.*\S)} $line -> next]} {
      set type $next
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> list]} {
      set sources [lmap source [split [string trim $list]] { if {[string match net:* $source]} { string range $source 4 end } else continue }]
    } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
      if {$type eq ""} { close $handle; error "held route: a marker without a type in $file_name" }
      lappend markers [list $type $layer $sources]
      set type ""
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "held route: unread line in $file_name: $line"
    }
  }
  close $handle
  if {$type ne ""} { error "held route: a marker without a place in $file_name" }
  return $markers
}

# After held_route_lay: check the router's rules over the routed nets' area (grown by 2 um). With no
# marker, return. Otherwise, before the last round, take the wires off the routed nets and the
# regular nets of each marker, write the next route session's files and the file "again" in work,
# and end the session; at the last round, fail. HELD_ROUTE_ROUND counts the rounds from 1.
proc held_route_settle {work} {
  global held_route_max_rounds
  set round [expr {[info exists ::env(HELD_ROUTE_ROUND)] ? $::env(HELD_ROUTE_ROUND) : 1}]
  file delete $work/again
  set block [ord::get_db_block]
  set routed [split [string trim [exec cat $work/route_nets.txt]] "\n"]
  set area [held_route_area $routed [expr {2 * [$block getDbUnitsPerMicron]}]]
  # The checker runs in a session of its own on a copy of this database (flow/lib/held_route_check.tcl)
  file delete $work/check.rpt
  write_db $work/check.odb
  set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
  if {[catch {exec env CHECK_DB=$work/check.odb CHECK_NETS=$work/route_nets.txt CHECK_AREA=$area CHECK_REPORT=$work/check.rpt CHECK_THREADS=$threads \
      openroad -no_init -exit flow/lib/held_route_check.tcl > $work/check_round$round.log 2>@1} message]} {
    error "held route: the check session failed ($work/check_round$round.log): $message"
  }
  file delete $work/check.odb
  if {![file exists $work/check.rpt]} { error "held route: the check session wrote no report ($work/check_round$round.log)" }
  # Keep each round's check, route list and wires for the run's record
  file copy -force $work/check.rpt $work/check_round$round.rpt
  file copy -force $work/route_nets.txt $work/route_nets_round$round.txt
  file copy -force $work/wires.txt $work/wires_round$round.txt
  # The rounds act on markers between two nets, one of them routed here. Markers between held nets
  # alone lie where this route drew nothing, and markers on one net alone come as often on held
  # nets (258 over the area of the slew ECO's first round, runs/29) as on routed ones; both kinds
  # are counted and left to the sign-off's routing check.
  set all_markers [held_route_markers $work/check.rpt]
  set routed_set {}
  foreach name $routed { dict set routed_set $name 1 }
  set markers {}
  set held_only 0
  set one_net 0
  foreach marker $all_markers {
    set nets [lindex $marker 2]
    set touches 0
    foreach name $nets { if {[dict exists $routed_set $name]} { set touches 1 } }
    if {!$touches} {
      incr held_only
    } elseif {[llength [lsort -unique $nets]] < 2} {
      incr one_net
    } else {
      lappend markers $marker
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "held route: round %d: %d markers of the router's rules between a routed net and another over (%.2f %.2f) - (%.2f %.2f) um; %d more on one routed net alone and %d on held nets alone, counted only" \
    $round [llength $markers] {*}[lmap value $area { expr {$value / double($dbu)} }] $one_net $held_only]
  if {[llength $markers] == 0} { return 0 }
  set counts {}
  set marked {}
  foreach marker $markers {
    lassign $marker type layer nets
    dict incr counts "$type $layer"
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "held route: no net $name of a marker in $work/check_round$round.rpt" }
      if {![$net isSpecial]} { dict set marked $name 1 }
    }
  }
  dict for {key count} $counts { puts "held route: round $round: $count x $key" }
  set next [lsort -unique [concat $routed [dict keys $marked]]]
  set added [expr {[llength $next] - [llength $routed]}]
  if {$round >= $held_route_max_rounds} {
    error "held route: [llength $markers] markers of the router's rules after round $round of $held_route_max_rounds ($work/check_round$round.rpt)"
  }
  if {$added == 0 && [dict size $marked] == 0} {
    error "held route: [llength $markers] markers name no regular net to route again ($work/check_round$round.rpt)"
  }
  puts "held route: round $round: [dict size $marked] nets in the markers, $added of them held until now; [llength $next] nets go to round [expr {$round + 1}]"
  held_route_redo $work $next
  close [open $work/again w]
  exit
}

# Take the wires off the named nets, keep the guides of those alone, and write the route session's
# files for them
proc held_route_redo {work names} {
  set block [ord::get_db_block]
  set wanted {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "held route: no net $name" }
    if {[llength [$net getGuides]] == 0} { error "held route: net $name is to be routed again and has no guide" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set wanted $name 1
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $wanted [$net getName]]} { $net clearGuides }
  }
  foreach name {eco.def eco.guide route_nets.txt wires.txt drc.rpt markers.txt} { file delete $work/$name }
  set handle [open $work/route_nets.txt w]
  foreach name [lsort $names] { puts $handle $name }
  close $handle
  write_def $work/eco.def
  write_guides $work/eco.guide
  puts "held route: [llength $names] nets to route; $work/eco.def, eco.guide and route_nets.txt written"
}
