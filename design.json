{
  "top": "pcie_rx_tile",
  "files": [
    "rtl/pcie_rx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/crc_check.sv",
    "rtl/deskew_control.sv",
    "rtl/symbol_frame.sv",
    "rtl/token_chain.sv",
    "rtl/token_decode.sv",
    "rtl/token_exit.sv",
    "rtl/token_frame.sv",
    "rtl/frame_mark.sv",
    "rtl/framer.sv",
    "rtl/deskew_ram.sv",
    "rtl/lane_deskew.sv",
    "rtl/block_aligner.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/descrambler_gen1.sv",
    "rtl/descrambler_gen3.sv",
    "rtl/symbol_aligner.sv",
    "rtl/word_packer.sv",
    "rtl/lane_front_end.sv",
    "rtl/lane_merge.sv",
    "rtl/count_register.sv",
    "rtl/record_builder.sv",
    "rtl/record_fifo_handshake.sv",
    "rtl/record_ram.sv",
    "rtl/sync_cell.sv",
    "rtl/record_fifo.sv",
    "rtl/saturating_counter.sv",
    "rtl/register_ring.sv",
    "rtl/reset_sync.sv",
    "rtl/timebase_sync.sv",
    "rtl/pcie_rx_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ts_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcie_rx_tile_tb",
    "files": [
      "tb/pcie_rx_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gen1_x1",
      "+test=gen2_x4_reversed",
      "+test=gen3_x1_skp",
      "+test=gen4_widths",
      "+test=skew",
      "+test=errors",
      "+test=tokens_x1",
      "+test=stalls",
      "+test=resets",
      "+test=ring",
      "+test=framing_8b10b"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcie_rx_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
