# Elgon-GFPM clock tree settings

# Buffers and groups
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_port_buffer BUFx6f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gate_group 64
set clock_small_gate 40

# Delay cell of the leaf balancing, of the tree's own Vt so that both scale alike from SS to FF
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_delay_step 15.0

# Limits of the tree at SS, in ps
set clock_spread_limit 60.0
set clock_insertion_limit 400.0
set clock_port_match 30.0
set sram_lead_window {100.0 130.0}

# Clusters of the tree builder. Leaves of 40 registers read 50 to 81 ps at TT on run 22's routed
# wires, against 25 to 49 ps estimated, so that the estimate cannot find them.
set clock_cluster_size 30
set clock_cluster_diameter 50

# Clock slew: the specification's limit at every clock pin, at TT, and the tree stage's aim on
# placement estimates with clock wires on M4 (design review, row K3). A net over the aim is split
# into groups of at most 24 sinks within 30 um: by copies of its buffer where every group lies
# within 25 um of it, else by a level of new buffers (row K1).
set clock_slew_limit 60.0
set clock_tree_slew_aim 45.0
set clock_split_diameter 30.0
set clock_split_limit 24
set clock_copy_reach 25.0
set clock_level_buffer BUFx8_ASAP7_75t_SL
