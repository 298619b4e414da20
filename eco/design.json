{
  "top": "elgon_gfpm",
  "files": [
    "build/elgon_gfpm/eco/rtl/gfpm_pkg.sv",
    "build/elgon_gfpm/eco/rtl/sram_256x64.sv",
    "build/elgon_gfpm/eco/rtl/clock_gate.sv",
    "build/elgon_gfpm/eco/rtl/sync_2ff.sv",
    "build/elgon_gfpm/eco/rtl/reset_sync.sv",
    "build/elgon_gfpm/eco/rtl/frame_queue.sv",
    "build/elgon_gfpm/eco/rtl/fifo_banks.sv",
    "build/elgon_gfpm/eco/rtl/tx_ingress.sv",
    "build/elgon_gfpm/eco/rtl/tx_fifo.sv",
    "build/elgon_gfpm/eco/rtl/payload_packer.sv",
    "build/elgon_gfpm/eco/rtl/payload_scrambler.sv",
    "build/elgon_gfpm/eco/rtl/line_packer.sv",
    "build/elgon_gfpm/eco/rtl/gfp_encap.sv",
    "build/elgon_gfpm/eco/rtl/tx_gearbox.sv",
    "build/elgon_gfpm/eco/rtl/rx_realign.sv",
    "build/elgon_gfpm/eco/rtl/header_check.sv",
    "build/elgon_gfpm/eco/rtl/chain_table.sv",
    "build/elgon_gfpm/eco/rtl/header_chase.sv",
    "build/elgon_gfpm/eco/rtl/rx_delineator.sv",
    "build/elgon_gfpm/eco/rtl/payload_compactor.sv",
    "build/elgon_gfpm/eco/rtl/word_backlog.sv",
    "build/elgon_gfpm/eco/rtl/rx_extract.sv",
    "build/elgon_gfpm/eco/rtl/rx_fifo.sv",
    "build/elgon_gfpm/eco/rtl/rx_egress.sv",
    "build/elgon_gfpm/eco/rtl/reg_block.sv",
    "build/elgon_gfpm/eco/rtl/stat_counters.sv",
    "build/elgon_gfpm/eco/rtl/elgon_gfpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elgon_gfpm_tb",
    "files": [
      "build/elgon_gfpm/eco/tb/bench_pkg.sv",
      "build/elgon_gfpm/eco/tb/elgon_gfpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tx_mix",
      "+test=rx_headers",
      "+test=rx_rates",
      "+test=fifo_pauses",
      "+test=registers",
      "+test=resets",
      "+test=loopback",
      "+test=rx_keep",
      "+test=tx_type",
      "+test=tx_rate",
      "+test=eco_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gfpm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/elgon_gfpm/setup.tcl",
    "sdc": [
      "constraints/elgon_gfpm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T G.7041, Generic framing procedure"
    ]
  }
}
