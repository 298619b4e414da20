{
  "top": "elgon_gfpm",
  "files": [
    "rtl/gfpm_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/frame_queue.sv",
    "rtl/fifo_banks.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_fifo.sv",
    "rtl/payload_packer.sv",
    "rtl/payload_scrambler.sv",
    "rtl/line_packer.sv",
    "rtl/gfp_encap.sv",
    "rtl/tx_gearbox.sv",
    "rtl/rx_realign.sv",
    "rtl/header_check.sv",
    "rtl/chain_table.sv",
    "rtl/header_chase.sv",
    "rtl/rx_delineator.sv",
    "rtl/payload_compactor.sv",
    "rtl/word_backlog.sv",
    "rtl/rx_extract.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_egress.sv",
    "rtl/reg_block.sv",
    "rtl/stat_counters.sv",
    "rtl/elgon_gfpm.sv"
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
      "tb/bench_pkg.sv",
      "tb/elgon_gfpm_tb.sv"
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
      "+test=tx_rate"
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