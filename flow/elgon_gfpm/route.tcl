# Elgon-GFPM detailed routing

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
set thread_count 8
set ::clock_tree_built 1
open_stage global_route

# Route on the layers that set_parasitics gives, M2 to M7, from the global routes
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
check_antennas -report_file $report_dir/antennas.rpt

# Fill the empty sites of the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
save_stage route
