{
  "top": "sucrose_cxe",
  "files": [
    "rtl/cxe_pkg.sv",
    "rtl/cxe_sync_bit.sv",
    "rtl/cxe_reset_sync.sv",
    "rtl/cxe_clock_gate.sv",
    "rtl/cxe_clock_mux.sv",
    "rtl/cxe_bank_ram.sv",
    "rtl/cxe_elastic_ram.sv",
    "rtl/cxe_block_lock.sv",
    "rtl/cxe_crc32_acc.sv",
    "rtl/cxe_crc32_matrix.sv",
    "rtl/cxe_descrambler.sv",
    "rtl/cxe_deskew.sv",
    "rtl/cxe_elastic_read.sv",
    "rtl/cxe_elastic_write.sv",
    "rtl/cxe_engine.sv",
    "rtl/cxe_event_counters.sv",
    "rtl/cxe_fp32_add.sv",
    "rtl/cxe_fp32_minmax.sv",
    "rtl/cxe_framer.sv",
    "rtl/cxe_grant_sender.sv",
    "rtl/cxe_grant_table.sv",
    "rtl/cxe_host_read.sv",
    "rtl/cxe_host_write.sv",
    "rtl/cxe_lane_rx.sv",
    "rtl/cxe_merge_array.sv",
    "rtl/cxe_merge_lane.sv",
    "rtl/cxe_operation_control.sv",
    "rtl/cxe_parser.sv",
    "rtl/cxe_progress_timer.sv",
    "rtl/cxe_ready_select.sv",
    "rtl/cxe_result_steer.sv",
    "rtl/cxe_round_buffer.sv",
    "rtl/cxe_rx_path.sv",
    "rtl/cxe_scoreboard.sv",
    "rtl/cxe_slot_alloc.sv",
    "rtl/cxe_stream_issue.sv",
    "rtl/cxe_write_queue.sv",
    "rtl/cxe_ahb_regs.sv",
    "rtl/cxe_cfg_cdc.sv",
    "rtl/sucrose_cxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sucrose_cxe_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/cxe_tb_pkg.sv",
      "tb/sucrose_cxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_hclk",
      "+test=reset_lanes",
      "+test=errors_link",
      "+test=errors_frame",
      "+test=back_to_back",
      "+test=rounds",
      "+test=operations",
      "+test=skew_window",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sucrose_cxe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
