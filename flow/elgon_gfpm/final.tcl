# Elgon-GFPM final database, netlist, GDS and picture

source flow/elgon_gfpm/setup.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
set thread_count 8
set ::clock_tree_built 1
# Start from the Vt ECO on the filled route, or from another stage named in FINAL_FROM (fill,
# timing_eco, incremental_eco, closure_eco). The SDC follows the stage's extracted wires where it has them: its port
# budgets count from a pin at the mean clock arrival that it picks as it is read, and read before
# the wires it picked one that they put 160 ps late (flow/elgon_gfpm/closure_eco.tcl). Reading
# the SDC a second time stops OpenSTA (signal 11), so the order is set here.
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "vt_eco"}]
set_thread_count $thread_count
load_libraries
read_db $build_dir/$from.odb
set_parasitics
if {[file exists $build_dir/$from.spef]} {
  foreach corner $corners { read_spef -corner $corner $build_dir/$from.spef }
}
read_sdc $func_sdc
set_dont_use $platform_dont_use

# Write the views that sign-off and the scan simulation read
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# Stream out: the database's wiring with the cells' own layouts. The SRAM has no layout
# in the kit, so its cell is left empty and named as allowed.
set lefs [concat $platform_tech_lef [lmap vt $repair_vts { platform_cell_lef $vt }] [lmap macro $macro_cells { platform_macro_lef $macro }]]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir [file normalize $build_dir]
set gds_files [lmap vt $repair_vts { string cat $platform_dir/gds/asap7sc7p5t_28_ [dict get {LVT L RVT R SLVT SL} $vt] _220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) [join $macro_cells |]
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: wrote $build_dir/final.gds"

# Draw the routed layout: the outline, the signal wiring on M2 to M4, and the pins
exec klayout -zz -r flow/lib/layout_image.py -rd "lefs=$lefs" -rd "layers=OUTLINE M2 M3 M4 M4.PIN M5.PIN" \
  -rd def_file=$build_dir/final.def -rd png_file=$report_dir/final.png -rd width=1600

# Report timing on the extracted wires at both corners
extract_routed $build_dir/final.spef
set slow [lindex [get_scenes SS] 0]
set fast [lindex [get_scenes FF] 0]
set file [open $report_dir/final.timing.rpt w]
puts $file [format "worst setup slack at SS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
puts $file [format "worst hold slack at FF %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_scene $fast min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]]
puts $file [format "utilization %.1f%% of the placeable area" [expr {[placeable_utilization] * 100}]]
close $file
puts [read [open $report_dir/final.timing.rpt]]
tee -append -file $report_dir/final.timing.rpt -quiet { report_design_area }
tee -append -file $report_dir/final.timing.rpt -quiet { report_checks -path_delay max -scenes SS -group_path_count 30 -endpoint_path_count 1 -format end }
tee -append -file $report_dir/final.timing.rpt -quiet { report_checks -path_delay min -scenes FF -group_path_count 30 -endpoint_path_count 1 -format end }
