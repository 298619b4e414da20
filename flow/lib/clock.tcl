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
