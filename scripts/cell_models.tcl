# Functional models of the standard cells

yosys -import
source flow/lib/platform.tcl
source flow/elgon_gfpm/setup.tcl

# Read the typical Liberty of every flavour the netlist uses.
# Cells without a function, such as the clock gates, are left out and modelled by hand.
foreach vt $repair_vts {
  foreach file [platform_liberty TT $vt] {
    read_liberty -ignore_miss_func $file
  }
}

# Write them as plain Verilog
set output $::env(CELL_MODELS)
write_verilog -noattr $output
puts "cell models written to $output"
