# Elgon-GFPM ECO routes: guides for a net to route again, made from its own wire and pins where no
# global route gives any. Each shape of the old wire counts on its own layer and the routing
# layer above, grown by one gcell; each of the net's cells counts on M1 to M3, and each port on
# its own layer and its neighbours, grown by three gcells, which joins a new cell to the old wire
# beside it. The router then stays near the old wire.

# The net's guide regions as {x1 y1 x2 y2 LAYER GROW} in database units, not yet on the gcells.
# Call it before the wire is destroyed.
proc net_guide_regions {net} {
  set tech [[[$net getBlock] getDataBase] getTech]
  set regions {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
          set above [[$shape getTechLayer] getUpperLayer]
          if {$above ne "NULL"} { set above [$above getUpperLayer] }
          if {$above ne "NULL" && [$above getRoutingLevel] <= 7} { lappend layers $above }
        }
        foreach layer $layers {
          lappend regions [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$layer getName] 1]
        }
      }
    }
  }
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    foreach layer {M1 M2 M3} {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer 3]
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set layers [list $layer]
        set below [$layer getLowerLayer]
        if {$below ne "NULL"} { set below [$below getLowerLayer] }
        if {$below ne "NULL" && [$below getType] eq "ROUTING"} { lappend layers $below }
        set above [$layer getUpperLayer]
        if {$above ne "NULL"} { set above [$above getUpperLayer] }
        if {$above ne "NULL" && [$above getType] eq "ROUTING" && [$above getRoutingLevel] <= 7} { lappend layers $above }
        foreach layer $layers {
          lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getName] 3]
        }
      }
    }
  }
  return $regions
}

# The global router's gcells as {X_ORIGIN X_STEP Y_ORIGIN Y_STEP}, from a DEF's GCELLGRID lines
proc def_gcells {def_file} {
  set lines [exec grep -m2 "^GCELLGRID" $def_file]
  if {![regexp {GCELLGRID X (-?\d+) DO \d+ STEP (\d+) ;} $lines -> x0 xs]
      || ![regexp {GCELLGRID Y (-?\d+) DO \d+ STEP (\d+) ;} $lines -> y0 ys]} {
    error "eco guides: no gcell grid in $def_file"
  }
  return [list $x0 $xs $y0 $ys]
}

# Write the guides of NAME_REGIONS (net name, then its regions) in the guide file format, each
# region on whole gcells, grown and kept inside the die
proc write_region_guides {file_name name_regions gcells die} {
  lassign $gcells x0 xs y0 ys
  set file [open $file_name w]
  foreach {name regions} $name_regions {
    set boxes {}
    foreach region $regions {
      lassign $region x1 y1 x2 y2 layer grow
      set gx1 [expr {max([$die xMin], $x0 + (($x1 - $x0) / $xs - $grow) * $xs)}]
      set gy1 [expr {max([$die yMin], $y0 + (($y1 - $y0) / $ys - $grow) * $ys)}]
      set gx2 [expr {min([$die xMax], $x0 + (($x2 - $x0 + $xs - 1) / $xs + $grow) * $xs)}]
      set gy2 [expr {min([$die yMax], $y0 + (($y2 - $y0 + $ys - 1) / $ys + $grow) * $ys)}]
      dict set boxes "$gx1 $gy1 $gx2 $gy2 $layer" 1
    }
    puts $file "$name\n("
    puts $file [join [dict keys $boxes] "\n"]
    puts $file ")"
  }
  close $file
}
