# Extracted parasitics of a routed database

# Extract the routed wires, write them as SPEF and time every corner with them. The timer does not
# read the extractor's result from the database: without read_spef it sees no wire at all.
# The cut layers carry the platform's via resistances, which the technology LEF leaves out.
proc extract_routed {spef_file} {
  global platform_dir corners
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  foreach corner $corners { read_spef -corner $corner $spef_file }
}

# Open a routed stage's database without its constraints. The SDC's port budgets count from a pin at
# the mean clock arrival that it picks as it is read, so read it only after extract_routed.
proc open_routed_stage {stage} {
  global build_dir thread_count platform_dont_use
  set_thread_count $thread_count
  load_libraries
  read_db $build_dir/$stage.odb
  set_dont_use $platform_dont_use
  set_parasitics
}
