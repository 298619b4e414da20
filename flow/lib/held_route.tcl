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
