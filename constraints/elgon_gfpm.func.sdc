# Elgon-GFPM functional mode

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports *]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core clock: client streams, west
set outside [at_mean_arrival core_clk]
set client_inputs [get_ports {client_tx_tdata[*] client_tx_tkeep[*] client_tx_tlast client_tx_tuser client_tx_tvalid client_rx_tready}]
set client_outputs [get_ports {client_tx_tready client_rx_tdata[*] client_rx_tkeep[*] client_rx_tlast client_rx_tuser client_rx_tvalid}]
set_input_delay {*}$outside -max 360 $client_inputs
set_input_delay {*}$outside -min 0 $client_inputs
set_output_delay {*}$outside -max 360 $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs

# Core clock: framer streams, east
set framer_inputs [get_ports {framer_tx_req[*] framer_rx_data[*] framer_rx_valid[*]}]
set framer_outputs [get_ports {framer_tx_data[*] framer_tx_valid[*]}]
set_input_delay {*}$outside -max 400 $framer_inputs
set_input_delay {*}$outside -min 0 $framer_inputs
set_output_delay {*}$outside -max 400 $framer_outputs
set_output_delay {*}$outside -min 0 $framer_outputs

# Core clock: scan enable and the fifteen core chains
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 222.2 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 222.2 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Both resets are asynchronous to either clock. They take their input delay from the core clock,
# the faster one, because the 800 ps bound on them below counts the input delay too.
set_input_delay {*}$outside -max 222.2 [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n reg_rst_n}]

# Register clock: register port and interrupt, north
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack irq}]
set_input_delay {*}$outside -max 2500 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2500 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Register clock: the register chain
set_input_delay {*}$outside -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# The two clocks are asynchronous. Every crossing goes through a synchronizer or is a word held
# under a synchronized toggle, so each path is bounded to one core cycle and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The resets assert asynchronously and release through their reset synchronizers,
# so they are bounded like a crossing and have no removal check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
