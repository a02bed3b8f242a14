{
  "top": "xcopy_engine",
  "files": [
    "rtl/xcopy_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/axis_slice.sv",
    "rtl/apb_regs.sv",
    "rtl/desc_parser.sv",
    "rtl/token_table.sv",
    "rtl/seg_queue.sv",
    "rtl/translator.sv",
    "rtl/completion_tracker.sv",
    "rtl/staging_buffer.sv",
    "rtl/sq_mux.sv",
    "rtl/status_out.sv",
    "rtl/xcopy_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcopy_tb",
    "files": [
      "tb/xcopy_tb_pkg.sv",
      "tb/xcopy_tb_board.sv",
      "tb/xcopy_tb_lists.sv",
      "tb/xcopy_tb_host.sv",
      "tb/xcopy_tb_drive.sv",
      "tb/xcopy_tb_data.sv",
      "tb/xcopy_tb_apb.sv",
      "tb/xcopy_tb_checks.sv",
      "tb/xcopy_tb_tests.sv",
      "tb/xcopy_tb_faults.sv",
      "tb/xcopy_tb_resets.sv",
      "tb/xcopy_tb_races.sv",
      "tb/xcopy_tb_edges.sv",
      "tb/xcopy_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=lists +seed=2",
      "+test=staged +seed=3",
      "+test=rates +seed=4",
      "+test=workload +seed=5",
      "+test=tokens +seed=6",
      "+test=errors +seed=7",
      "+test=resets +seed=8",
      "+test=staged +seed=9",
      "+test=errors +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xcopy_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_staged_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
