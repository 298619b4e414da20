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
