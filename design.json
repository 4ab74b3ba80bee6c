{
  "top": "massif_tlrx",
  "files": [
    "rtl/tlrx_pkg.sv",
    "rtl/tlrx_sync.sv",
    "rtl/tlrx_reset_sync.sv",
    "rtl/tlrx_clock_gate.sv",
    "rtl/tlrx_sram_64x64.sv",
    "rtl/tlrx_sram_128x64.sv",
    "rtl/tlrx_lane_aligner.sv",
    "rtl/tlrx_lane_descrambler.sv",
    "rtl/tlrx_lane_receiver.sv",
    "rtl/tlrx_deskew.sv",
    "rtl/tlrx_flit_crc.sv",
    "rtl/tlrx_flit_locator.sv",
    "rtl/tlrx_flit_syndrome.sv",
    "rtl/tlrx_flit_checker.sv",
    "rtl/tlrx_unpacker_window.sv",
    "rtl/tlrx_unpacker_assemble.sv",
    "rtl/tlrx_unpacker_checkpoint.sv",
    "rtl/tlrx_unpacker_decode.sv",
    "rtl/tlrx_unpacker_frame.sv",
    "rtl/tlrx_unpacker_place.sv",
    "rtl/tlrx_unpacker_scan.sv",
    "rtl/tlrx_unpacker.sv",
    "rtl/tlrx_egress.sv",
    "rtl/tlrx_pool_array.sv",
    "rtl/tlrx_pool_free_list.sv",
    "rtl/tlrx_pool_order.sv",
    "rtl/tlrx_pool_queue.sv",
    "rtl/tlrx_pool_manager.sv",
    "rtl/tlrx_core_registers.sv",
    "rtl/tlrx_apb_registers.sv",
    "rtl/massif_tlrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1,
      "target_ns": 1
    },
    {
      "port": "rx0_clk",
      "period_ns": 1,
      "target_ns": 1
    },
    {
      "port": "rx1_clk",
      "period_ns": 1,
      "target_ns": 1
    },
    {
      "port": "rx2_clk",
      "period_ns": 1,
      "target_ns": 1
    },
    {
      "port": "rx3_clk",
      "period_ns": 1,
      "target_ns": 1
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "massif_tlrx_tb",
    "files": [
      "tb/massif_tlrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fec",
      "+test=np_ok",
      "+test=pools",
      "+test=resets",
      "+test=registers",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=malformed",
      "+test=review",
      "+test=drift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tests/model/tlrx_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
