# Elgon-GFPM placement and scan insertion

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/pins.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/elgon_gfpm/scan.tcl
open_stage pdn

# Swap flops for scan flops
scan_swap
global_connect

# Remove the buffers of synthesis, since repair buffers for the placed wires
remove_buffers

# Place cells roughly, then the pins beside them
global_placement -skip_io -density $place_density
place_block_pins

# Place for timing
if {$timing_driven} {
  global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow $timing_driven_overflow
} else {
  global_placement -density $place_density
}

# Stitch the chains by location and bring their pins close
scan_stitch
global_connect

# Buffer the scan enable as a tree before repair
scan_enable_tree 16 BUFx4f_ASAP7_75t_L 8 BUFx16f_ASAP7_75t_L
place_block_pins

# Give each constant input a tie cell of its own. Synthesis leaves one tie-low cell for every
# register that holds a constant, and its one net reached 254 D pins across the die at 4.3 ns of slew.
foreach tie [list $tie_lo $tie_hi] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# Free the scan enable, which the func SDC holds at 0, so that the shift paths get hold repair.
# Its setup is left out. Both SDCs hold it by case analysis, so no mode times it, and the
# integration notes give the settle time that it needs.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Repair slew, capacitance and fanout with LVT cells. The fanout and slew limits hold in this
# session only: they steer the repair, while the SDC keeps the library's limits for sign-off.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set_max_fanout $max_fanout [current_design]
set_max_transition $max_transition [current_design]
estimate_parasitics -placement
report_progress "global placement"
repair_design -verbose
detailed_placement
estimate_parasitics -placement
report_progress "repair_design"

# Repair setup with LVT cells. Each move re-times the whole block, about a second at this size,
# so only the worst endpoints get a few passes each, to keep the stage within CI's time.
# A bound on the moves in all (-max_iterations) aborted OpenROAD in the SLVT round.
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $repair_tns_percent -max_passes $repair_max_passes -skip_last_gasp -verbose
detailed_placement
estimate_parasitics -placement
report_progress "repair_timing LVT"

# Allow SLVT on the paths that still fail
unset_dont_use $slvt_cells
set_dont_use $platform_dont_use
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $repair_tns_percent -max_passes $repair_max_passes -skip_last_gasp -verbose
detailed_placement
estimate_parasitics -placement
report_progress "repair_timing SLVT"

# Legalize
optimize_mirroring
check_placement -verbose
save_stage place

# Report timing and draw the layout
report_stage place
write_def $build_dir/place.def
exec klayout -zz -r flow/lib/layout_image.py \
  -rd "lefs=[concat $platform_tech_lef [lmap vt $repair_vts { platform_cell_lef $vt }] [lmap macro $macro_cells { platform_macro_lef $macro }]]" \
  -rd def_file=$build_dir/place.def -rd png_file=$report_dir/place.png -rd width=1600
