{
  "top": "lvx_top",
  "files": [
    "rtl/lvx_pkg.sv",
    "rtl/lvx_sync.sv",
    "rtl/lvx_reset_sync.sv",
    "rtl/lvx_core_reset.sv",
    "rtl/lvx_icg.sv",
    "rtl/lvx_sram_256x128.sv",
    "rtl/lvx_rf_128x64.sv",
    "rtl/lvx_reg_bridge.sv",
    "rtl/lvx_reg_bridge_core.sv",
    "rtl/lvx_regfile.sv",
    "rtl/lvx_offset_in.sv",
    "rtl/lvx_length.sv",
    "rtl/lvx_front.sv",
    "rtl/lvx_queue.sv",
    "rtl/lvx_assigner.sv",
    "rtl/lvx_replay.sv",
    "rtl/lvx_expand.sv",
    "rtl/lvx_issue.sv",
    "rtl/lvx_tiles.sv",
    "rtl/lvx_jobctl.sv",
    "rtl/lvx_rowctl.sv",
    "rtl/lvx_gather_load.sv",
    "rtl/lvx_gather_valid.sv",
    "rtl/lvx_gather_select.sv",
    "rtl/lvx_gather_xbar.sv",
    "rtl/lvx_gather.sv",
    "rtl/lvx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "lvx_tb",
    "files": [
      "model/lvx_ref_pkg.sv",
      "tb/lvx_tb_pkg.sv",
      "tb/lvx_model_check.sv",
      "tb/lvx_clock_gen.sv",
      "tb/lvx_reg_host.sv",
      "tb/lvx_offset_sender.sv",
      "tb/lvx_column_decoder.sv",
      "tb/lvx_row_writer.sv",
      "tb/lvx_row_checker.sv",
      "tb/lvx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=rates",
      "+test=sparse",
      "+test=stop",
      "+test=multipass",
      "+test=errors",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=protocol",
      "+test=wide"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lvx_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.sv"
    },
    {
      "name": "lvx_gather"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lvx_top.cfg.tcl",
    "sdc": [
      "sdc/lvx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
