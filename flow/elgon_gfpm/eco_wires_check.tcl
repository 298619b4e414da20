# Elgon-GFPM timing ECO: read a wire text (flow/elgon_gfpm/eco_wires.tcl) through before any of
# it is laid. lay_wires hands each line to the wire encoder as it comes, and the encoder takes a
# point, via or patch outside a path, or a branch from a point it has not seen, without a word
# and can then stop OpenROAD. This check stops the stage with the file's line instead.
#
# check_wire_text TECH FILE returns the number of nets, or raises an error that names the line.

proc check_wire_text {tech file_name} {
  set fields {net 2 path 4 branch 8 point 5 techvia 3 via 3 rect 5 iterm 3 bterm 2 end 1}
  set types {ROUTED FIXED COVER NOSHIELD}
  set file [open $file_name]
  set number 0
  set in_net 0
  set nets {}
  # in_path: a path or branch is open; at_point: it has a point for a via, patch or pin to follow
  set in_path 0
  set at_point 0
  set ids {}
  while {[gets $file line] >= 0} {
    incr number
    set where "eco wires: $file_name line $number"
    if {[catch {llength $line} count]} { close $file; error "$where is not a list: $line" }
    set op [lindex $line 0]
    if {![dict exists $fields $op]} { close $file; error "$where has an unknown operation: $line" }
    if {$count != [dict get $fields $op]} {
      close $file; error "$where has [expr {$count - 1}] fields for $op, not [expr {[dict get $fields $op] - 1}]: $line"
    }
    if {($op eq "net") == $in_net} {
      close $file
      error [expr {$in_net ? "$where opens a net before the last one's end" : "$where lies outside a net: $line"}]
    }
    set bad {}
    switch $op {
      net {
        if {[dict exists $nets [lindex $line 1]]} { set bad "lays net [lindex $line 1] a second time" }
        dict set nets [lindex $line 1] 1
        set in_net 1
        set in_path 0
        set at_point 0
        set ids {}
      }
      path {
        lassign $line - layer type ndr
        set bad [wire_text_layer $tech $layer]
        if {$type ni $types} { set bad "has wire type $type" }
        set in_path 1
        set at_point 0
      }
      branch {
        lassign $line - kind from id layer type ext ndr
        set bad [wire_text_layer $tech $layer]
        if {$type ni $types} { set bad "has wire type $type" }
        if {![dict exists $ids $from]} { set bad "branches from point $from, which the net has not laid" }
        switch $kind {
          junction {
            if {![string is integer -strict $id]} { set bad "has a junction without a point id" }
            if {$ext ne "-" && ![string is integer -strict $ext]} { set bad "has extension $ext" }
            dict set ids $id 1
            set at_point 1
          }
          short - vwire {
            if {$id ne "-" || $ext ne "-"} { set bad "has a $kind with a point id or an extension" }
            set at_point 0
          }
          default { set bad "has a branch of kind $kind" }
        }
        set in_path 1
      }
      point {
        lassign $line - id x y ext
        if {!$in_path} { set bad "has a point outside a path" }
        foreach value [list $id $x $y] {
          if {![string is integer -strict $value]} { set bad "has $value for a number" }
        }
        if {$ext ne "-" && ![string is integer -strict $ext]} { set bad "has extension $ext" }
        dict set ids $id 1
        set at_point 1
      }
      techvia - via {
        lassign $line - id name
        if {!$at_point} { set bad "has a via with no point before it in its path" }
        if {![string is integer -strict $id]} { set bad "has $id for a point id" }
        if {$op eq "techvia" && [$tech findVia $name] eq "NULL"} { set bad "names via $name, which the technology lacks" }
        dict set ids $id 1
      }
      rect {
        if {!$at_point} { set bad "has a patch with no point before it in its path" }
        foreach value [lrange $line 1 4] {
          if {![string is integer -strict $value]} { set bad "has $value for a number" }
        }
      }
      iterm - bterm {
        if {!$at_point} { set bad "joins a pin with no point before it in its path" }
      }
      end {
        set in_net 0
      }
    }
    if {$bad ne ""} { close $file; error "$where $bad: $line" }
  }
  close $file
  if {$in_net} { error "eco wires: $file_name ends inside a net, with no end line" }
  return [dict size $nets]
}

# An empty string for a routing layer of the technology, else what is wrong
proc wire_text_layer {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { return "names layer $name, which the technology lacks" }
  if {[$layer getType] ne "ROUTING"} { return "lays a path on $name, which is not a routing layer" }
  return {}
}
