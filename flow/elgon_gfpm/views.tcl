# Elgon-GFPM hand-off views of one corner

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
set thread_count 8
set ::clock_tree_built 1

# Load one corner only, since with several loaded the fast view takes the slow clock-to-output
set corners [list $::env(VIEW_CORNER)]
open_stage final
set view_dir $build_dir/views
file mkdir $view_dir

# Parasitics of the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$::env(VIEW_CORNER).spef

# Timing model of the block at this corner
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $view_dir/${design}_$::env(VIEW_CORNER).lib

# Abstract, netlist and constraints, once
if {$::env(VIEW_CORNER) eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  write_sdc $view_dir/$design.sdc
}
puts "views: wrote the $::env(VIEW_CORNER) views in $view_dir"
