# Elgon-GFPM timing ECO: carry routed wires from the router's own session (eco_route.tcl) into
# the stage's database (timing_eco.tcl) as text, one wire operation a line:
#   net NAME / path LAYER TYPE NDR / branch KIND FROM ID LAYER TYPE EXT NDR / point ID X Y EXT /
#   techvia ID NAME / via ID NAME / rect DX1 DY1 DX2 DY2 / iterm INST PIN / bterm NAME / end
# with '-' for no rule or extension. IDs are the source wire's junction ids, so that branches
# join the same points again. A rect is a patch, given relative to the point before it, as the
# wire encoder takes it.
# Any other operation stops the ECO, since the copy would lose it.

proc write_wires {block names file_name} {
  set decoder [odb::dbWireDecoder]
  set out [open $file_name.tmp w]
  set unrouted {}
  set written 0
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
      continue
    }
    # Read every operation first: a rule follows the path it belongs to, and a branch's first
    # point follows the branch
    set ops {}
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      set id [$decoder getJunctionId]
      switch $op \
        $::odb::dbWireDecoder_PATH {
          lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } $::odb::dbWireDecoder_JUNCTION {
          lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } $::odb::dbWireDecoder_SHORT {
          lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } $::odb::dbWireDecoder_VWIRE {
          lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } $::odb::dbWireDecoder_RULE {
          lappend ops [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
        } $::odb::dbWireDecoder_POINT {
          lappend ops [list point $id {*}[$decoder getPoint] -]
        } $::odb::dbWireDecoder_POINT_EXT {
          lappend ops [list point $id {*}[$decoder getPoint_ext]]
        } $::odb::dbWireDecoder_TECH_VIA {
          lappend ops [list techvia $id [[$decoder getTechVia] getName]]
        } $::odb::dbWireDecoder_VIA {
          lappend ops [list via $id [[$decoder getVia] getName]]
        } $::odb::dbWireDecoder_RECT {
          # The decoder's own getRect takes references, which Tcl cannot pass; the wire keeps
          # the four offsets in the data words from the operation's id on
          lappend ops [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
            [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
        } $::odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } $::odb::dbWireDecoder_BTERM {
          lappend ops [list bterm [[$decoder getBTerm] getName]]
        } default {
          error "eco wires: net $name has wire operation $op, which the copy does not carry"
        }
    }
    puts $out [list net $name]
    # Lines: path LAYER TYPE NDR; branch KIND FROM ID LAYER TYPE EXT NDR (KIND junction, short
    # or vwire, FROM the junction id it leaves; for a junction, ID and EXT are those of its first
    # point, which the encoder lays itself); point ID X Y EXT; and the rest as read ('-' for none)
    set coords {}
    set count [llength $ops]
    for {set i 0} {$i < $count} {incr i} {
      set op [lindex $ops $i]
      set kind [lindex $op 0]
      set ndr -
      if {$kind in {path junction short vwire} && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
        incr i
        set ndr [lindex $ops $i 1]
      }
      switch $kind {
        path { puts $out [list path {*}[lrange $op 1 2] $ndr] }
        junction {
          # The encoder lays a junction's first point itself
          lassign $op kind from layer type
          incr i
          lassign [lindex $ops $i] first id x y ext
          if {$first ne "point" || ![dict exists $coords $from] || [dict get $coords $from] ne [list $x $y]} {
            error "eco wires: net $name branches from $from without its point first"
          }
          dict set coords $id [list $x $y]
          puts $out [list branch $kind $from $id $layer $type $ext $ndr]
        }
        short - vwire {
          # A short or virtual wire starts at a point of its own, on another layer
          lassign $op kind from layer type
          puts $out [list branch $kind $from - $layer $type - $ndr]
        }
        point {
          lassign $op kind id x y ext
          dict set coords $id [list $x $y]
          puts $out $op
        }
        techvia - via {
          if {[info exists x]} { dict set coords [lindex $op 1] [list $x $y] }
          puts $out $op
        }
        rule { error "eco wires: net $name has a rule with no path before it" }
        default { puts $out $op }
      }
    }
    puts $out "end"
    incr written
  }
  close $out
  file rename -force $file_name.tmp $file_name
  puts "eco wires: wires of $written nets written"
  if {[llength $unrouted] > 0} { error "eco wires: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]" }
  return $written
}

proc lay_wires {block file_name} {
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  set file [open $file_name]
  set nets 0
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      net {
        set net [$block findNet [lindex $line 1]]
        if {$net eq "NULL"} { error "eco wires: routed net [lindex $line 1] is not in the database" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $encoder begin [odb::dbWire_create $net]
        set junctions {}
        incr nets
      }
      path {
        lassign $line op name type ndr
        set layer [$tech findLayer $name]
        if {$ndr eq "-"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [layer_rule $block $ndr $layer]
        }
      }
      branch {
        lassign $line op kind from id name type ext ndr
        set layer [$tech findLayer $name]
        set at [dict get $junctions $from]
        set rule [expr {$ndr eq "-" ? {} : [list [layer_rule $block $ndr $layer]]}]
        switch $kind {
          junction {
            if {$ext eq "-"} {
              $encoder newPath $at $type {*}$rule
            } else {
              $encoder newPathExt $at $ext $type {*}$rule
            }
          }
          short {
            if {$ext ne "-"} { error "eco wires: a short with an extension on [$net getName]" }
            $encoder newPathShort $at $layer $type {*}$rule
          }
          vwire {
            if {$ext ne "-"} { error "eco wires: a virtual wire with an extension on [$net getName]" }
            $encoder newPathVirtualWire $at $layer $type {*}$rule
          }
        }
        if {$kind eq "junction"} { dict set junctions $id $at }
      }
      point {
        lassign $line op id x y ext
        if {$ext eq "-"} { set new [$encoder addPoint $x $y] } else { set new [$encoder addPoint $x $y $ext] }
        dict set junctions $id $new
      }
      techvia {
        set via [$tech findVia [lindex $line 2]]
        if {$via eq "NULL"} { error "eco wires: no via [lindex $line 2]" }
        dict set junctions [lindex $line 1] [$encoder addTechVia $via]
      }
      via {
        set via [$block findVia [lindex $line 2]]
        if {$via eq "NULL"} { error "eco wires: no via [lindex $line 2] in the block" }
        dict set junctions [lindex $line 1] [$encoder addVia $via]
      }
      rect { $encoder addRect {*}[lrange $line 1 4] }
      iterm { $encoder addITerm [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $line 1]] }
      end { $encoder end }
      default { error "eco wires: unknown line: $line" }
    }
  }
  close $file
  return $nets
}

proc layer_rule {block ndr layer} {
  set rule [$block findNonDefaultRule $ndr]
  if {$rule eq "NULL"} { error "eco wires: no rule $ndr" }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { error "eco wires: rule $ndr has nothing for [$layer getName]" }
  return $layer_rule
}
