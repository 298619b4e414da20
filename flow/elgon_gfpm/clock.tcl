# Elgon-GFPM clock tree

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
set thread_count 8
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

# Build the register trees of both clocks. The 346 clock gates form the upper tree, whose
# default clusters of four gave six levels there; clusters of 16 give four, and with larger
# buffers the registers' median latency at SS fell from 600 to 545 ps and the latest from 760 to 617.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 16 -macro_clustering_max_diameter 80
repair_clock_nets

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
check_placement -verbose
save_stage clock_tree
