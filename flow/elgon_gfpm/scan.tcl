# Elgon-GFPM scan chains

# Swap every functional flop for its scan twin, except the synchronizer flops.
# The enable is joined at stitching, because the placer's timing repair takes many minutes
# over a net that reaches every flop.
proc scan_swap {} {
  global scan_swap build_dir
  set block [ord::get_db_block]
  set file [open $build_dir/synchronizers.txt]
  set synchronizers {}
  foreach name [split [string trim [read $file]] "\n"] { dict set synchronizers $name 1 }
  close $file
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![dict exists $scan_swap $old]} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[dict exists $synchronizers $plain]} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set master [[ord::get_db] findMaster [dict get $scan_swap $old]]
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $kept synchronizer flops kept"
}

# The port behind a clock pin, through clock gates and buffers
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Order flops in a strip: down its west half and up its east half, in bands that alternate direction
proc scan_order {flops band} {
  set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set east [expr {$x >= $middle}]
    set row [expr {int($y / $band)}]
    set rank [expr {$east ? $row : -$row}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $east $rank $along $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -real $keyed]]] { lindex $item 3 }]
}

# Join the scan flops of each clock into chains of neighbouring flops, strips from west to east
proc scan_stitch {} {
  global scan_chains scan_enable_port
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set dbu [$block getDbUnitsPerMicron]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm SE] connect $enable
    set port [scan_clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set chain 0
  foreach {clock count} $scan_chains {
    if {![dict exists $domains $clock]} { error "scan: no scan flops on $clock" }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $total / $count}]
      set last [expr {($strip + 1) * $total / $count - 1}]
      scan_connect $chain [scan_order [lrange $flops $first $last] 2.7]
      incr chain
    }
    dict unset domains $clock
  }
  if {[dict size $domains]} { error "scan: scan flops on unexpected clocks [dict keys $domains]" }

  # Remove tie cells left driving nothing
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
      }
    }
  }
}

# Drive the scan enable through a tree of buffers, each at the centre of the pins that it drives,
# from one buffer at the top. Repair alone strings the net of 30,000 pins into a chain of about
# 25 buffers, 670 ps at SS, which the tester would have to wait for after each shift.
proc scan_enable_tree {leaf_limit leaf_master limit master} {
  global scan_enable_port
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $scan_enable_port] getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set level 0
  set buffer_master $leaf_master
  set group_limit $leaf_limit
  while {[llength $sinks] > 1} {
    set next {}
    set index 0
    foreach group [split_sinks $sinks $group_limit] {
      set name "scan_enable_${level}_$index"
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1] / [llength $group]}]
        set y [expr {$y + [lindex $sink 2] / [llength $group]}]
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_out]
      [$inst findITerm Y] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      set input [$inst findITerm A]
      $input connect $root
      lappend next [list $input $x $y]
      incr index
    }
    puts "scan: enable tree level $level has [llength $next] $buffer_master buffers"
    set sinks $next
    set buffer_master $master
    set group_limit $limit
    incr level
  }

  # Put the top buffer beside the port, to keep the port's own net short
  set top [[lindex $sinks 0 0] getInst]
  set pin [[$block findBTerm $scan_enable_port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  $top setLocation $x $y
}

# Wire one chain from scan_in to scan_out
proc scan_connect {index insts} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set net [$input getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # Give scan_out a net of its own. Once the synthesis buffers are removed, every scan output
  # shares the one tie-off net, whose driver goes only when nothing else is left on it.
  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [llength [lsearch -all -inline -not [lmap term [$tie_net getITerms] { $term isOutputSignal }] 1]]
    if {$loads == 0} {
      foreach term [$tie_net getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $tie_net
    } else {
      # Rename the tie-off net, which still carries the port's name and would short it in a netlist
      $tie_net rename "scan_tie_net_$index"
    }
  }
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  $output connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $insts end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $index has [llength $insts] flops"
}
