# Check the timing ECO's wire copy (flow/elgon_gfpm/eco_wires.tcl) on a routed database: write the
# wires of a sample of routed nets as text, lay them back, and compare each net's shapes and
# vias with those it had, and the text written again with the text first written (patches, which
# the shape iterator leaves out, are compared there). With CHECK_CASE, a bad case edits the
# text before it is laid.
# Usage: openroad -no_init -exit scripts/check_eco_wires.tcl (ECO_WIRES_DB picks the database; by
# default the router's own database of the timing ECO, whose wires are as the router wrote them,
# patches included; the extractor reorders the wires of the stage's database into branches)

source flow/elgon_gfpm/setup.tcl
source flow/elgon_gfpm/eco_wires.tcl
source flow/elgon_gfpm/eco_wires_check.tcl
set db_file [expr {[info exists ::env(ECO_WIRES_DB)] ? $::env(ECO_WIRES_DB) : "$build_dir/eco_route/routed.odb"}]
if {![file exists $db_file]} { puts "FAIL eco wires: no database $db_file"; exit 1 }
read_db $db_file
set block [ord::get_db_block]
set work $build_dir/check_eco_wires
if {[info exists ::env(CHECK_CASE)]} { append work _[file rootname [file tail $::env(CHECK_CASE)]] }
file mkdir $work

# The sample: every 40th routed net and every routed net with a non-default rule
set names {}
set index 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[incr index] % 40 == 0 || [$net getNonDefaultRule] ne "NULL"} { lappend names [$net getName] }
}

proc net_shapes {block names} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { lappend shapes "$name no wire"; continue }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend shapes "$name via [$via getName] [$shape getViaXY]"
        } else {
          lappend shapes "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
  return [lsort $shapes]
}

set before [net_shapes $block $names]
write_wires $block $names $work/wires.txt
set file [open $work/wires.txt]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set original $lines
set kinds {}
foreach line $lines { dict incr kinds [lindex $line 0] }
if {[info exists ::env(CHECK_CASE)]} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
  set file [open $work/wires.txt w]
  puts $file [join $lines "\n"]
  close $file
}
# The stage reads each text through before it lays it (flow/elgon_gfpm/eco_wires_check.tcl)
if {[catch {check_wire_text [ord::get_db_tech] $work/wires.txt} message]} {
  puts "FAIL eco wires: the text check stopped the copy: $message"
  exit 1
}
if {[catch {lay_wires $block $work/wires.txt} message]} {
  puts "FAIL eco wires: the copy stopped: $message"
  exit 1
}
set after [net_shapes $block $names]
write_wires $block $names $work/wires_again.txt
set file [open $work/wires_again.txt]
set again [split [string trimright [read $file] "\n"] "\n"]
close $file
set changed_lines 0
foreach line [lrange $original 0 end] other [lrange $again 0 end] {
  if {$line ne $other} { incr changed_lines }
}
set count {}
foreach shape $before { dict incr count $shape 1 }
foreach shape $after { dict incr count $shape -1 }
set lost 0
set gained 0
dict for {shape n} $count {
  if {$n > 0} { incr lost $n } elseif {$n < 0} { incr gained [expr {-$n}] }
}
puts "check: [llength $names] nets, [llength $before] shapes and vias, lines: $kinds"
if {$lost > 0 || $gained > 0 || $changed_lines > 0} {
  puts "FAIL eco wires: after the copy $lost shapes are missing and $gained are new, of [llength $before]; $changed_lines of [llength $original] lines read back differently"
  exit 1
}
puts "PASS eco wires: [llength $names] nets keep all [llength $before] shapes and vias and all [llength $original] lines through the copy"
