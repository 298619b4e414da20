# Clock arrival and buffer placement

# Latency of the rising clock edge at a register's clock pin at one corner, midway between early and late, in ps
proc pin_latency {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene]} continue
      if {$scene eq $corner} { lappend times [$path arrival] }
    }
    $paths finish
  }
  if {$times eq {}} { error "no propagated clock arrival at $pin at $corner" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Mean latency over a list of clock pins, in ps
proc mean_pin_latency {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins { set total [expr {$total + [pin_latency $pin $corner]}] }
  return [expr {$total / [llength $pins]}]
}

# Add a placed buffer that drives a new net, through the timer's own edits so that it stays in step
proc add_clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  make_instance $name [lindex [get_lib_cells */$master_name] 0]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  connect_pin ${name}_out $name/Y
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock pins of the registers that drive a list of input pins, through any logic between
proc register_fanin {iterms} {
  set registers {}
  set seen {}
  set pending {}
  foreach iterm $iterms { lappend pending [$iterm getNet] }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict set registers [$inst getName]/CLK 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return [dict keys $registers]
}

# Split a list of {iterm x y} into groups of at most limit, by halving along the longer side
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set first [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_sinks [lrange $sorted $first end] $limit]]
}

# Copy each clock gate of at most largest registers until every copy drives at most limit of
# them, each copy at the centre of its group with the gate's clock, enable and test enable
proc clone_clock_gates {limit {largest 1000000}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $sinks] > $largest} continue
    set groups [split_sinks $sinks $limit]
    set name [$gate getName]
    set master [[$gate getMaster] getName]
    set index 0
    foreach group $groups {
      set xs [lmap sink $group { lindex $sink 1 }]
      set ys [lmap sink $group { lindex $sink 2 }]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      if {$index == 0} {
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr index
        continue
      }

      # Copy the gate with its clock, enable and test enable, and move the group to it
      set clone_name ${name}_clone$index
      make_instance $clone_name [lindex [get_lib_cells */$master] 0]
      foreach pin {CLK ENA SE} {
        connect_pin [[[$gate findITerm $pin] getNet] getName] $clone_name/$pin
      }
      set net [odb::dbNet_create $block ${clone_name}_gclk]
      $net setSigType CLOCK
      connect_pin ${clone_name}_gclk $clone_name/GCLK
      foreach sink $group {
        set iterm [lindex $sink 0]
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        disconnect_pin [$output getName] $pin
        connect_pin ${clone_name}_gclk $pin
      }
      set clone [$block findInst $clone_name]
      $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $clone setPlacementStatus PLACED
      incr index
      incr clones
    }
  }
  puts "clock: [llength $gates] clock gates, $clones copies added at a limit of $limit registers"
}

# Drive the registers of a small clock gate straight from its output, without the builder's
# buffers below it, which added two levels to gates of 33 registers
proc flatten_small_gates {limit} {
  set block [ord::get_db_block]
  set flattened 0
  set removed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue

    # Collect the subtree's buffers and its register clock pins
    set buffers {}
    set sinks {}
    set pending [list $output]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
          lappend buffers $inst
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $term
        }
      }
    }
    if {![llength $buffers] || [llength $sinks] > $limit} continue

    # Move the sinks to the gate's output and remove the buffers with their nets
    foreach term $sinks {
      $term disconnect
      $term connect $output
    }
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && $net ne $output} { odb::dbNet_destroy $net }
      incr removed
    }
    incr flattened
  }
  puts "clock: $flattened clock gates of at most $limit registers drive them directly, $removed buffers removed"
}

# Remove the builder's own delay buffers, which it adds to match the gated and free trees.
# The leaf balancing that follows delays early leaves instead.
proc remove_delay_buffers {pattern} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term isOutputSignal]} continue
      $term disconnect
      $term connect $input
    }
    foreach bterm [$output getBTerms] { error "clock: delay buffer [$inst getName] drives a port" }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "clock: $removed delay buffers of the tree builder removed"
}

# Drivers of register clock pins, with their register pins
proc clock_leaves {clock} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      if {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* [[[$term getInst] getMaster] getName]]} {
        lappend sinks "[[$term getInst] getName]/CLK"
      }
    }
    if {![llength $sinks]} continue
    set pin [sta::sta_to_db_pin [get_pins [lindex $sinks 0]]]
    if {[scan_clock_port $pin] ne $clock} continue
    dict set leaves [$inst getName] $sinks
  }
  return $leaves
}

# Mean latency of a leaf's registers at SS
proc leaf_latency {sinks} {
  set total 0.0
  set count 0
  foreach pin [lrange $sinks 0 3] {
    set total [expr {$total + [pin_latency $pin SS]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The clock gate above a leaf driver, through buffers, or the leaf itself if it is a gate
proc leaf_gate {inst} {
  for {set level 0} {$level < 40} {incr level} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set inst $driver
  }
  return ""
}

# Delay each leaf that is early by more than the tolerance with a chain of buffers at its input,
# about one buffer for each step_ps of the gap, round by round. A target under 1 is a quantile of the leaves' arrivals. Late leaves are left as they are:
# lifting them to a higher net slowed that net's other leaves more than it gained.
proc balance_leaves {target tolerance rounds step_ps span_ps} {
  set block [ord::get_db_block]
  set delay_cell [lindex [get_lib_cells */$::clock_delay_cell] 0]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set leaves [clock_leaves core_clk]
    set early {}
    set late {}
    set worst_low 1e9
    set worst_high -1e9
    set latencies [dict create]
    dict for {name sinks} $leaves { dict set latencies $name [leaf_latency $sinks] }
    if {$round == 0 && $target < 1.0} {
      set sorted [lsort -real [dict values $latencies]]
      set target [lindex $sorted [expr {int($target * [llength $sorted])}]]
      set target [expr {max($target, [lindex $sorted end] - $span_ps)}]
      puts [format "clock: balance target %.1f ps" $target]
    }
    dict for {name latency} $latencies {
      set worst_low [expr {min($worst_low, $latency)}]
      set worst_high [expr {max($worst_high, $latency)}]
      if {$latency < $target - $tolerance} { lappend early [list $name $latency] }
      if {$latency > $target + $tolerance} { lappend late [list $name $latency] }
    }
    puts [format "clock: balance round %d, %d leaves from %.1f to %.1f ps, %d early and %d late" $round [dict size $leaves] $worst_low $worst_high [llength $early] [llength $late]]
    if {![llength $early]} break

    # Delay a gate at its clock pin when every leaf below it is early, so that the gate's own
    # clock does not fall further ahead of its registers, whose enable path it times
    set gate_leaves [dict create]
    dict for {name latency} $latencies {
      set gate [leaf_gate [$block findInst $name]]
      if {$gate ne ""} { dict lappend gate_leaves $gate $name }
    }
    set targets {}
    set covered [dict create]
    dict for {gate names} $gate_leaves {
      set latest 0.0
      foreach name $names { set latest [expr {max($latest, [dict get $latencies $name])}] }
      if {$latest >= $target - $tolerance || $gate in $names} continue
      lappend targets [list [[$block findInst $gate] findITerm CLK] [expr {$target - $latest}]]
      foreach name $names { dict set covered $name 1 }
    }
    foreach item $early {
      lassign $item name latency
      if {[dict exists $covered $name]} continue
      set inst [$block findInst $name]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      lappend targets [list $input [expr {$target - $latency}]]
    }

    # Put a chain of delay cells in front of each, about one cell for each step of the gap
    foreach item $targets {
      lassign $item input gap
      set inst [$input getInst]
      set cells [expr {max(1, int($gap / $step_ps))}]
      for {set cell 0} {$cell < $cells} {incr cell} {
        set net [$input getNet]
        set buffer_name "clock_delay_$added"
        make_instance $buffer_name $delay_cell
        set new_net [odb::dbNet_create $block "${buffer_name}_out"]
        $new_net setSigType CLOCK
        connect_pin [$net getName] $buffer_name/A
        $input disconnect
        $input connect $new_net
        connect_pin "${buffer_name}_out" $buffer_name/Y
        set buffer [$block findInst $buffer_name]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr added
      }
    }

    detailed_placement
  }
  puts "clock: leaf balancing added $added delay buffers"
  return $target
}

# Clock pins of the registers right at a set of ports, through buffers and inverters only
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set match 1 } }
    if {!$match} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen 0
    while {[llength $pending] && $seen < 16} {
      set pending [lassign $pending net]
      incr seen
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        # Follow the loads of an input and the driver of an output
        if {$input != [$term isInputSignal]} continue
        set inst [$term getInst]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
          dict set registers "[$inst getName]/CLK" 1
          continue
        }
        set ins {}
        set outs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} { lappend ins $other }
          if {[$other isOutputSignal]} { lappend outs $other }
        }
        if {[llength $ins] != 1 || [llength $outs] != 1} continue
        lappend pending [expr {$input ? [[lindex $outs 0] getNet] : [[lindex $ins 0] getNet]}]
      }
    }
  }
  return [dict keys $registers]
}

# Latency of every register of a clock at one corner, as a dict of clock pin to ps
proc register_latencies {clock corner} {
  set block [ord::get_db_block]
  set latencies [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[$clock_pin getNet] eq "NULL" || [scan_clock_port $clock_pin] ne $clock} continue
    set pin "[$inst getName]/CLK"
    dict set latencies $pin [pin_latency $pin $corner]
  }
  return $latencies
}

# Clock slew: the sign-off limits every clock pin at TT. These procedures serve the clock tree
# stage on placement estimates and the timing ECO on routed wires.

# A pin's name as report_slews prints it, without escapes
proc plain_pin_name {name} { return [string map {"\\" ""} $name] }

# Slews of pins at one corner, as a dict of plain pin name to the worst edge in ps. report_slews
# evaluates its body in a scope of its own, so the arguments pass through globals.
proc corner_slews {pins corner} {
  sta::worst_slack_cmd max
  set ::corner_slews_pins $pins
  set ::corner_slews_scene $corner
  with_output_to_variable out {
    foreach pin $::corner_slews_pins { report_slews -scenes [get_scenes $::corner_slews_scene] [get_pins $pin] }
  }
  set slews [dict create]
  foreach line [split $out "\n"] {
    if {[regexp {^(\S+) \^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $line -> pin a b c d]} {
      dict set slews $pin [tcl::mathfunc::max $a $b $c $d]
    }
  }
  return $slews
}

# Nets of the clock network, from the clock ports through buffers, inverters and clock gates
proc clock_network_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  set pending [lmap port $ports { [$block findBTerm $port] getNet }]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# Input pins of standard cells on a list of clock nets (registers, gates and buffers), as plain names
proc clock_net_inputs {nets} {
  set pins {}
  foreach net $nets {
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} continue
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
  }
  return $pins
}

# Split a list of {iterm x y} by halving along the longer side until each group spans at most
# diameter um and holds at most limit sinks
proc split_sinks_within {sinks diameter limit} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && max($width, $height) <= $diameter)} { return [list $sinks] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks_within [lrange $sorted 0 [expr {$half - 1}]] $diameter $limit] \
    [split_sinks_within [lrange $sorted $half end] $diameter $limit]]
}

# Centres of groups of {iterm x y}, with the index and distance of the one nearest to (x, y) and
# the distance of the farthest
proc group_centres {groups x y} {
  set centres [lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])}] \
      [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])}]
  }]
  set nearest 0
  set best 1e9
  set farthest 0.0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $centres $i] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} { set best $distance; set nearest $i }
    set farthest [expr {max($farthest, $distance)}]
  }
  return [list $centres $nearest $best $farthest]
}

# Mend each net of a list whose worst judged pin, by a dict of plain pin names to slews in ps,
# sees more than aim ps (design review, row K1). Pins missing from the dict are not judged. A net under a clock gate gets the gate two sizes
# up, or one where the miss is small. A net under a buffer has its sinks split into groups of at
# most clock_split_limit within clock_split_diameter um. Where every group lies within
# clock_copy_reach um of the buffer, each group away from it gets a copy of the buffer fed from
# its input, since the parent net then grows by no more than that. Otherwise every group gets a
# new clock_level_buffer at its centre fed from the buffer's output, so that the long wire ends at
# buffer inputs and every sink of the net stays one level lower, together. New cells are named
# after their driver with the tag. Returns the counts {nets split by copies, nets given a level,
# new buffers, larger gates}.
proc mend_clock_slew {nets slews aim tag log_prefix} {
  global clock_split_diameter clock_split_limit clock_copy_reach clock_level_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sibling_nets 0
  set level_nets 0
  set new_buffers 0
  set larger_gates 0
  foreach net $nets {
    if {[string match sram_clock_* [$net getName]]} continue
    set driver ""
    set sinks {}
    set worst 0.0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term; continue }
      if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} continue
      set pin [plain_pin_name [[$term getInst] getName]/[[$term getMTerm] getName]]
      if {[dict exists $slews $pin]} { set worst [expr {max($worst, [dict get $slews $pin])}] }
      set box [[$term getInst] getBBox]
      lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {$driver eq "" || $worst <= $aim} continue
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]

    if {[string match ICG* $master]} {
      regexp {^ICGx([0-9]+)[^_]*(_.*)$} $master -> size suffix
      set size [expr {$worst > 1.4 * $aim ? max($size + 2, 4) : max($size + 1, 3)}]
      set size [expr {min($size, 5)}]
      set larger ICGx$size$suffix
      if {$larger ne $master && [llength [get_lib_cells */$larger]]} {
        replace_cell [$driver_inst getName] [lindex [get_lib_cells */$larger] 0]
        incr larger_gates
        puts [format "%s: net %s, worst pin %.1f ps, gate %s now %s" $log_prefix [$net getName] $worst [$driver_inst getName] $larger]
      }
      continue
    }
    if {![regexp {^(BUF|INV)} $master]} continue
    if {[string match INV* $master]} { error "$log_prefix: clock net [$net getName] under an inverter" }

    set groups [split_sinks_within $sinks $clock_split_diameter $clock_split_limit]
    set box [$driver_inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [group_centres $groups $dx $dy] centres nearest best farthest
    # Halve a compact group beside its buffer, the copy fed from the buffer's input
    if {[llength $groups] == 1 && $best <= $clock_split_diameter / 2} {
      if {[llength $sinks] < 4} {
        puts [format "%s: net %s, worst pin %.1f ps, %d sinks beside its buffer, left as it is" $log_prefix [$net getName] $worst [llength $sinks]]
        continue
      }
      set groups [split_sinks_within $sinks $clock_split_diameter [expr {([llength $sinks] + 1) / 2}]]
      lassign [group_centres $groups $dx $dy] centres nearest best farthest
    }
    if {[llength $groups] > 1 && $farthest <= $clock_copy_reach} {
      set input_net [[$driver_inst findITerm A] getNet]
      for {set i 0} {$i < [llength $groups]} {incr i} {
        if {$i == $nearest} continue
        lassign [lindex $centres $i] cx cy
        set name [$driver_inst getName]_${tag}split$i
        add_clock_buffer $name $master $cx $cy
        connect_pin [$input_net getName] $name/A
        foreach sink [lindex $groups $i] {
          set term [lindex $sink 0]
          set pin [[$term getInst] getName]/[[$term getMTerm] getName]
          disconnect_pin [$net getName] $pin
          connect_pin ${name}_out $pin
        }
        incr new_buffers
      }
      incr sibling_nets
      puts [format "%s: net %s, worst pin %.1f ps, %d sinks in %d groups within %.0f um, %d copies of %s fed from its input" \
        $log_prefix [$net getName] $worst [llength $sinks] [llength $groups] $farthest [expr {[llength $groups] - 1}] [$driver_inst getName]]
      continue
    }
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $centres $i] cx cy
      set name [$driver_inst getName]_${tag}level$i
      add_clock_buffer $name $clock_level_buffer $cx $cy
      foreach sink [lindex $groups $i] {
        set term [lindex $sink 0]
        set pin [[$term getInst] getName]/[[$term getMTerm] getName]
        disconnect_pin [$net getName] $pin
        connect_pin ${name}_out $pin
      }
      connect_pin [$net getName] $name/A
      incr new_buffers
    }
    incr level_nets
    puts [format "%s: net %s, worst pin %.1f ps, %d sinks in %d groups up to %.0f um away, a level of %d buffers below %s" \
      $log_prefix [$net getName] $worst [llength $sinks] [llength $groups] $farthest [llength $groups] [$driver_inst getName]]
  }
  return [list $sibling_nets $level_nets $new_buffers $larger_gates]
}
