# Elgon-GFPM hand-off views of one corner

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/parasitics.tcl
set thread_count 8
set ::clock_tree_built 1

# Load one corner only, since with several loaded the fast view takes the slow clock-to-output
set corners [list $::env(VIEW_CORNER)]
set view_dir $build_dir/views
file mkdir $view_dir

# The timing model would count the driving cell of the clock ports into every arc, so the views
# are written from a copy of the SDC without the ports' driving cells
set source [open $func_sdc]
set text [read $source]
close $source
set func_sdc $view_dir/${design}_$::env(VIEW_CORNER).views.sdc
set copy [open $func_sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text "# set_driving_cell left out for the timing model"]
close $copy
open_stage final

# Parasitics of the routed wires
extract_routed $view_dir/${design}_$::env(VIEW_CORNER).spef

# Timing model of the block at this corner
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $view_dir/${design}_$::env(VIEW_CORNER).lib

# Abstract, netlist and constraints, once
if {$::env(VIEW_CORNER) eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  write_sdc $view_dir/$design.sdc
}
puts "views: wrote the $::env(VIEW_CORNER) views in $view_dir"
