# Elgon-GFPM clock tree

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/elgon_gfpm/scan.tcl
source flow/elgon_gfpm/clock_settings.tcl
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
# TT joins the corners, to judge clock slew where the specification limits it
set corners {SS FF TT}
open_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, which has a third of the resistance the platform assumes for clocks
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the register tree, to hang them on their own branch later
set sram_clock_pins {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} continue
  set iterm [$inst findITerm clk]
  disconnect_pin [[$iterm getNet] getName] [$inst getName]/clk
  lappend sram_clock_pins $iterm
  lappend macros $inst
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins taken off core_clk"

# Copy each large clock gate into copies of at most 64 registers, and each small gate into copies
# of at most 12 registers beside them. Copies of 128 and 256 registers put the leaves of the TX
# FIFO's read gate and the payload ring's gates 8 to 16 ps over the 400 ps limit at SS, behind
# subtrees of three to four levels (run 25). The builder then places every
# copy on its gate tree. Copies added after it hung on the gate tree's four leaves, which they
# stretched to 268 um and 202 ps of slew (run 22).
clone_clock_gates $clock_gate_group
clone_clock_gates 12 $clock_small_gate
detailed_placement

# Build the register trees of both clocks with SLVT buffers, which take about 15% less delay a
# level at SS, in clusters of 30 registers within 50 um. Each gate is a sink of the upper tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size 16 -macro_clustering_max_diameter 80
repair_clock_nets

# Take out the builder's own balancing. It delayed the free tree by two buffers and the paths
# to some gates by five, because it cannot see the trees below the gates. The leaf balancing
# below delays early leaves instead.
remove_delay_buffers delaybuf_*

# Let each small gate copy drive its registers directly. The builder put two levels of buffers
# below a gate of 33 registers, which made it the latest leaf.
flatten_small_gates $clock_small_gate
detailed_placement

# Find the pin channels, one between the macros of each back-to-back pair
set channels {}
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMax] + $channel_width * $dbu / 2) / double($dbu)}]
  set mouth_y [expr {[$box yMax] / double($dbu) + $macro_halo_y + 0.3}]
  set pins {}
  foreach iterm $sram_clock_pins {
    set center [expr {([[[$iterm getInst] getBBox] xMin] + [[[$iterm getInst] getBBox] xMax]) / 2.0 / $dbu}]
    if {abs($center - $x) < $channel_width / 2 + 17.0} { lappend pins $iterm }
  }
  lappend channels [list $x $pins]
}
set channels [lsort -real -index 0 $channels]

# Hang the SRAM clock pins on a branch of their own: a root at the clock pin, one buffer over
# each FIFO's macros, and one at the north end of each pin channel for the pair beside it
set sram_buffer BUFx12_ASAP7_75t_L
set port [$block findBTerm core_clk]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 3.0}]
set root [add_clock_buffer sram_clock_root $sram_buffer $port_x $root_y]
connect_pin [[$port getNet] getName] sram_clock_root/A
foreach half {0 1} {
  set group [lrange $channels [expr {$half * 4}] [expr {$half * 4 + 3}]]
  set x 0.0
  foreach channel $group { set x [expr {$x + [lindex $channel 0] / 4.0}] }
  set fifo [add_clock_buffer sram_clock_fifo$half $sram_buffer $x [expr {$mouth_y + 3.0}]]
  connect_pin sram_clock_root_out sram_clock_fifo$half/A
  foreach channel $group {
    lassign $channel x pins
    set index [lsearch -exact $channels $channel]
    set leaf [add_clock_buffer sram_clock_channel$index $sram_buffer $x $mouth_y]
    connect_pin sram_clock_fifo${half}_out sram_clock_channel$index/A
    foreach iterm $pins { connect_pin sram_clock_channel${index}_out [[$iterm getInst] getName]/clk }
  }
}
detailed_placement

# Drive the whole tree from one small buffer at the clock pin. Through the port's modelled driver
# (BUFx2), the root buffers' inputs and their wires took 57 ps before the first buffer.
set port_net [$port getNet]
set loads [$port_net getITerms]
add_clock_buffer core_clk_port_buffer $clock_port_buffer $port_x [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]
foreach term $loads {
  $term disconnect
  $term connect [$block findNet core_clk_port_buffer_out]
}
connect_pin [$port_net getName] core_clk_port_buffer/A
detailed_placement

# Clock slew, before the leaf balancing so that it balances the new levels too. Each net whose
# clock pins (registers and gates) see more than the aim at TT, on estimates with clock wires on
# M4, is split by copies or a level of buffers, or its gate enlarged, round by round. Buffer
# inputs are not judged: a level leaves the long wire at its buffers' inputs. The builder's nets
# above gates and copies reached 268 um and 202 ps (run 22).
set_wire_rc -clock -layer M4
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set nets [clock_network_nets {core_clk reg_clk}]
  set pins [lsearch -all -inline -regexp [clock_net_inputs $nets] {/CLK$}]
  set slews [corner_slews $pins TT]
  if {[dict size $slews] != [llength $pins]} { error "clock: read [dict size $slews] TT slews for [llength $pins] clock pins" }
  set slow [lmap {pin slew} $slews { if {$slew <= $clock_tree_slew_aim} continue; set pin }]
  puts [format "clock: slew round %d, %d of %d clock pins over %.0f ps at TT, worst %.1f ps" $round [llength $slow] \
    [llength $pins] $clock_tree_slew_aim [tcl::mathfunc::max {*}[dict values $slews]]]
  if {![llength $slow]} break
  lassign [mend_clock_slew $nets $slews $clock_tree_slew_aim r${round}_ clock] copies levels buffers gates
  puts "clock: slew round $round, $copies nets split by copies, $levels given a level, $buffers new buffers, $gates gates enlarged"
  detailed_placement
}

# Delay each leaf that is early by more than 15 ps against the 90th percentile of the leaves, or
# against 35 ps before the latest leaf where that is later. The encapsulator's ten payload gates
# of 256 registers put their leaves up to 55 ps after the free registers' mean (run 21).
set_wire_rc -clock -layer M5
balance_leaves 0.9 15 6 $clock_delay_step 35.0
detailed_placement

# Stop on a clock pin of a register, gate or macro over the specification's limit at TT on estimates
# with clock wires on M4; report the buffer inputs over it
set_wire_rc -clock -layer M4
estimate_parasitics -placement
set nets [clock_network_nets {core_clk reg_clk}]
set slews [corner_slews [clock_net_inputs $nets] TT]
set over_clock {}
set over_buffer {}
dict for {pin slew} $slews {
  if {$slew <= $clock_slew_limit} continue
  if {[regexp {/(CLK|clk)$} $pin]} { lappend over_clock "$pin [format %.1f $slew]" } else { lappend over_buffer "$pin [format %.1f $slew]" }
}
puts [format "clock: %d pins of the tree, worst %.1f ps at TT; %d clock pins and %d buffer inputs over %.0f ps" [dict size $slews] \
  [tcl::mathfunc::max {*}[dict values $slews]] [llength $over_clock] [llength $over_buffer] $clock_slew_limit]
foreach item [concat $over_clock $over_buffer] { puts "clock: over the slew limit at TT: $item" }
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {[llength $over_clock]} { error "clock: [llength $over_clock] clock pins over $clock_slew_limit ps at TT" }

check_placement -verbose
save_stage clock_tree
