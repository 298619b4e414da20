include = "signoff/elgon_gfpm.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/elgon_gfpm_eco/synth.v"
odb = "build/elgon_gfpm_eco/eco.odb"
gds = "build/elgon_gfpm_eco/eco.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/elgon_gfpm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elgon_gfpm.shift.sdc"]

# The kit's model ORs a write into the old word; this one replaces it
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and functional mode holds scan_en low"

# The register port is 32 bits wide, and no register holds bits above 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "PAYLOAD_TYPE, the widest register, has 16 bits, so the upper half of a write is ignored"

# Crossings between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.cfg_load_toggle", "u_reg_block.cfg_rx_enable", "u_reg_block.cfg_tx_enable", "u_stat_counters.cnt_ack_toggle", "u_reg_block.cnt_req_toggle", "u_reg_block.irq_ack", "u_stat_counters.irq_flag", "u_rx_delineator.in_sync"]
reason = "enables, interrupt flags and acknowledges cross as levels, and the load, request and acknowledge toggles as levels that change once per transfer, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["u_stat_counters.core_in_reset", "u_reg_block.reg_in_reset"]
modes = ["func"]
reason = "each domain's reset reaches the other as a registered level through sync_2ff, and forces that side's handshake ends to 0"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.cfg_type_word"]
to = ["u_stat_counters.payload_type"]
reason = "the payload type is held on the register side and loaded in the core only when the synchronized load toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.cnt_index"]
to = ["u_stat_counters.read_index"]
reason = "the counter index is held while a read is pending and taken when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_stat_counters.cnt_snapshot"]
to = ["u_reg_block.reg_rdata"]
reason = "the snapshot has no reset and is held until the next request, and the register side takes it when the synchronized acknowledge equals its request"

# Asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta_q", "u_core_reset.sync_q"]
modes = ["func"]
reason = "the core reset asserts asynchronously and releases through reset_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.meta_q", "u_reg_reset.sync_q"]
modes = ["func"]
reason = "the register reset asserts asynchronously and releases through reset_sync"

# Frozen against the base revision's final layout
[frozen]
start = "build/elgon_gfpm/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "eco_read_hold_*",   # the read hold's start_ok and its gate on the read enable
  "ECO_FILLER_*",      # fillers put back around the new cells
  "FILLER_*",          # fillers taken out where the new cells are placed
]
reason = "the ECO adds the read hold's cells beside the RX read control and moves no cell; the sites it takes were fillers, and the rest of the row is filled again"

# Cells added and moved within the ECO's budget
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 300
