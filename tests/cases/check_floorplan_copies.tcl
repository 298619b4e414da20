# Column 2's credit flag copy removed

foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_rx_fifo.g_column\[2\].credits_left_copy"} {
    odb::dbInst_destroy $inst
    break
  }
}
